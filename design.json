{
  "top": "mxu",
  "files": [
    "rtl/mxu.sv",
    "rtl/mxu_sched.sv",
    "rtl/mxu_rowpath.sv",
    "rtl/mxu_regs.sv",
    "rtl/mxu_array.sv",
    "rtl/mxu_opreg.sv",
    "rtl/mxu_fill.sv",
    "rtl/mxu_store.sv",
    "rtl/mxu_sram.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_sync.sv",
    "rtl/mxu_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mxu_tb",
    "files": ["tb/mxu_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*/commands.hex", "tests/cases/*/fill.hex", "tests/cases/*/store.hex"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=hazards",
      "+test=stalls",
      "+test=regs",
      "+test=reset_compute",
      "+test=reset_config",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=mixed",
      "+test=wrap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mxu_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/mxu_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
