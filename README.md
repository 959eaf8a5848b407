<!-- =========================================================================
     README.md  Andesite-MXU matrix engine, block implementation
     ========================================================================= -->

# Andesite-MXU

Andesite-MXU is the INT8 outer-product matrix engine of a server CPU core. It
takes decoded ops from the core's issue stage, holds 12 operand registers of
32 INT8 values in flops, multiplies them in 32 signed 8x8 multipliers that
feed eight 4-way dot products, and accumulates into 32 tiles of 8x8 INT32
values in four fakeram7_64x256 banks, one accumulator row per cycle. It is
one flat hard block, `mxu`, in ASAP7 at 0.9 GHz, placed once in each of the
64 cores of the chip.

<img src="runs/mxu_place.png" width="360" alt="Placed mxu: register file band in the north, banks in the south corners, array and row path between them">

The picture shows the placed block (run 01d8d9e): operand register file
(green) in the north band under the L2 port flops (purple), scheduler and
register port (red, magenta) in the north-west corner, the multiplier array
(yellow) and row path (cyan) between the bank columns.

## Status

The block is not signed off. The current RTL has been taken through the
clock tree. The routing stages have run once, on the placement of an
earlier RTL (run r03: no global route overflow, setup +3.1 ps and hold
+2.5 ps after repair at global route, no DRC marker after detailed route),
and the final database, GDS, views and the full sign-off run are still to
come. Figures below are from the commits named in the table, and every
timing figure rests on the bank's typical-only Liberty view, so it is an
estimate.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS with 33 ps uncertainty and 5% OCV | 1111 ps, WNS >= 0 | +2.3 ps at placement, ideal clocks | 01d8d9e, `make place` |
| Setup after the clock tree | WNS >= 0 | +5.1 ps at SS, placement estimates | c0e40c5, `make cts`, run r04 |
| Hold at FF with 8 ps uncertainty | WNS >= 0 | +3.9 ps after the tree; +2.5 ps at global route on the earlier RTL | c0e40c5 run r04; 85ec29a run r03 |
| Clock skew over the clk registers | none set | 34.6 ps SS, 29.4 ps FF after the tree | c0e40c5, run r04 |
| Issue to first row write into a bank | at most 8 cycles | 6 cycles | 01d8d9e, `make check-latency` |
| Sustained workload | at most 9 cycles per OPA | 8.57 | 01d8d9e, `make bench` |
| Cells | about 52,000 | 52,034 after synthesis, 52,013 placed without taps | 01d8d9e, `make place` |
| Utilization at the floorplan | 56% | 55.97% | 01d8d9e, `make check-floorplan` |
| Aspect ratio | at most 1.3 | 1.0 (158.76 um square die) | 01d8d9e |
| Register file region density | at most 60% | 54.1% | 01d8d9e |
| SLVT share of cells | at most 25% | 0.0% at placement | 01d8d9e |
| Global route overflow | 0 | 0 after placement | 01d8d9e |
| DRC markers after detailed route | 0 | 0, on the earlier RTL | 85ec29a placement, run r03 |
| Scan chains | 16, chain 15 on cfg_clk | 16 chains of 7,096 flops shift clean | 01d8d9e, `make check-scan` |
| Static IR drop per rail | at most 3% (2% for the block) | not yet run | |
| Sign-off (`signoff run signoff/mxu.toml`) | SIGNOFF PASS | lock, design, bench, mutants, coverage and the early checks pass; the rest needs the routed block | 01d8d9e |

Flat timing across a hierarchy does not apply: the block is one flat level.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review table |
| `rtl/` | SystemVerilog of the engine, one module per file |
| `macros/` | simulation model of fakeram7_64x256 |
| `model/` | Python reference model, case generator, Murphi ordering models |
| `tb/`, `tests/cases/` | self-checking testbench and its generated cases |
| `tests/latency/`, `tests/reset_x/`, `tests/faults/` | harnesses of the own checks and the faults each is seen to fail on |
| `flow/` | constraints by mode, synthesis settings and the Tcl stages |
| `scripts/` | own checks and the CI driver |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `make model`
also needs rumur (Debian package `rumur`), which runs outside CI.

## Use

The test command is `make ci`. It runs the bench with its mutants under
`signoff`, the flow through placement, the early sign-off on the placed
database, the floorplan, latency, four-state reset, scan flush and
threshold-voltage checks, and the fault cases of those checks, and ends with
a line of passed and failed steps. It takes about 25 minutes on 8 threads.

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | flow stages, each redone when the content of its inputs changes |
| `make bench`, `mutants`, `coverage` | `signoff` on the testbench |
| `make early` | `signoff --early` on the placed database |
| `make cts`, `route`, `final`, `views` | clock tree, routing, final database with GDS, hand-off views |
| `make check-latency`, `check-reset-x`, `check-floorplan`, `check-scan`, `check-vt`, `check-clock`, `check-faults` | own checks |
| `make signoff` | everything to GDS and views, then `signoff` and the own checks on the final layout |
| `make model` | Murphi ordering models (outside CI) |
| `make ci` | the landing checks |

Build results go to `build/`, which may be a link to a cache folder.
