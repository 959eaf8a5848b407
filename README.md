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

<img src="runs/mxu_final.png" width="360" alt="Routed mxu, wires coloured by layer">

The picture shows the routed block of run r08, wires coloured by layer.
The empty rectangles in the south-west and south-east are the four banks;
the densest field, in the north, is the operand register file band with
its read buses.

## Status

The block is not signed off, and release 1.0 is not made. The last
sign-off of a layout that `make signoff` built is still r08's (OPEN, slew).
The RTL is frozen at 01d8d9e and the outline is fixed at 158.76 x
158.76 um. Every timing figure rests on the bank's typical-only Liberty
view, so it is an estimate.

The layouts of runs r12 and r13 had a fault that no timing report showed:
the tree builder left the CLK pin of one register-file clock gate on no
net, so its 32 registers had no clock (design review, fault C-1; run
record `runs/r14_release.rst`). The tree stage now puts such a pin on the
nearest leaf net of its former net, and a check fails the tree and final
stages on any open clock pin.

Run r13p is r13's routed layout with that pin connected by hand, taken
through the ECO, flavour swap, final and views stages and sign-off as a
trial. Sign-off passed 27 checks (slack, electrical items, routing, DRC,
LVS, IR, power, clocks, gate-level simulation, mutants and the rest); it
failed only on bookkeeping (a pending row under which nothing failed any
more, since removed, the figures recorded from r08, and the hand-off views,
not committed), and the own checks passed. A hand-mended layout is not one
the flow builds, so none of its views is committed and its figures stand
in the table only as r13p's.

Run r14 (files of 344b51d) rebuilt the block from an empty build folder
with the tree fix and with global-route capacity taken from the pin
layers (`flow/layers.tcl`). Its placement repeated r11's exactly; the
global route closed with 0 overflow, no slew miss, setup +5.3 ps at SS and
hold +1.0 ps at FF; the detailed route ended with 0 markers after pass 12
in 3.8 hours (r13: 6.1 hours, 1 marker after pass 30), setup +33.7 ps at
SS and hold -0.6 ps at FF on its own extraction, but with 56.7 ps of
register skew at SS, over the 40 ps budget, against 33.0 ps in r13 on the
same tree. Its ECO stage did not finish: `eco_route`'s scratch session,
with 23 markers left on the 36 touched nets, grew to 44 GB in the
router's first "stubborn tiles" pass and was killed by the kernel, and
the stage's fallback, a route of the whole block, could not end inside
the session, so the run was stopped after 5 h 05 min. No final layout of
r14 exists, and no view is committed (`runs/r14_release.rst`, section 4).

Figures are from run r08 (files of 65d1ea6, RTL of 01d8d9e) unless the
table names another run. r13p is the hand-mended trial layout.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 33 ps uncertainty, 5% OCV, extracted | 1111 ps, WNS >= 0 | +15.0 ps (sign-off); r13p +35.3 ps (sign-off) | r08; r13p |
| Hold at FF, 8 ps uncertainty, extracted | WNS >= 0 | +3.3 ps (sign-off); r13p +2.1 ps (sign-off) | r08; r13p |
| Slew | 320 ps | 178 pins over at SS, worst 793 ps on register file SE pins; r13p 0 over (sign-off), worst SE pin 173.6 ps at SS (`make check-scan-enable`) | r08; r13p |
| Static IR drop per rail | at most 3% (2% for the block) | VDD 0.59%, VSS 0.73%; r13p VDD 0.72%, VSS 0.74% | r08, sign-off; r13p, sign-off |
| Power, sustained workload at TT | none set | 39.4 mW; r13p 40.66 mW, 24.52 mW of it in the banks | r08, sign-off; r13p, sign-off |
| Clock skew over the clk registers | 40 ps at SS (specification, section 9) | 83.8 ps at SS (sign-off), 89.5 ps (`make check-clock`); r13 33.0 ps at SS after the ECO (stage report); r13p 39.1 ps at SS, 25.5 ps at FF (`make check-clock`) | r08; r13; r13p |
| Port skew, clk | 55.6 ps | 42.5 ps at SS; r13p 15.9 ps at SS | r08, sign-off; r13p, sign-off |
| Clock insertion delay, clk | 400 ps (specification, section 9) | 358.8 ps at SS; r13p 325.5 ps at SS, 206.1 ps at FF | r08, `make check-clock`; r13p |
| Hold buffers | 300 per 1,000 flops (specification, section 10.5) | 7,805 (1,100 per 1,000 flops); r13p 960 (136 per 1,000 registers), 941 on input-port paths | r08; r13p, `make hold-buffers` |
| Spare cells | about 1% of cell area | none in r08; from r09 568 cells in 71 groups, 73.5 um2 | r08; r09 |
| Issue to first row write into a bank | at most 8 cycles | 6 cycles | 01d8d9e, `make check-latency` |
| Sustained workload | at most 9 cycles per OPA | 8.57 | r08 sign-off; r13p the same |
| Cells | about 52,000 | 52,034 after synthesis, 61,672 routed; r13p 56,843 | r08; r13p |
| Utilization at the floorplan | 56% | 55.97% | 01d8d9e, `make check-floorplan` |
| Aspect ratio, outline | at most 1.3, fixed at freeze | 1.0, 158.76 x 158.76 um | 01d8d9e |
| SLVT share of cells | at most 25% | 0.17%; r13p 0.08% | r08, `make check-vt`; r13p |
| Global route overflow | 0 | 0; r10 routed layout 0 (the final stage's global route, 57,445 nets); r14 global route 0 | r06; r10; r14 |
| DRC, LVS | clean | pass; r13p pass | r08 sign-off; r13p sign-off |
| Scan chains | every chain shifts clean | 16 chains, 7,096 flops, 0 wrong bits | r08 and r13p, `make check-scan` |
| Sign-off | SIGNOFF PASS | OPEN: electrical (slew); r13p FAIL on bookkeeping only (pending row, recorded figures, views not committed), 27 checks pass | r08, `runs/signoff.csv`; r13p |

Flat timing across a hierarchy does not apply, because the block is one
flat level. The register file report asked for by the specification is
`doc/regfile.rst`.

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
| `make cts`, `grt`, `route`, `eco`, `swap`, `final` | clock tree, global route with repair, detailed route with fill (ending at pass 30), ECO on extracted wires that routes the touched nets with every other wire held (`eco_route`) and the whole block again only if that stops, flavour swaps for setup with no wire change, final database with GDS |
| `make views` | hand-off views under `build/mxu/views/`: GDS, LEF abstract, SS and FF Liberty (one corner a session, no driving cell), netlists with and without physical cells, SPEF per corner, SDC per mode, scan chain description, and the table comparing each model's port timing with the flat timing; the text views are committed under `views/` and compared by sign-off |
| `make regfile` | register file report on the final layout |
| `make check-latency`, `check-reset-x`, `check-floorplan`, `check-scan`, `check-vt`, `check-clock`, `check-scan-enable`, `check-faults` | own checks |
| `make hold-buffers` | hold buffers by path class, clock gate and skew |
| `make prove-row-zero` | k-induction proof that mutant survivor 111 is equivalent at the ports (about 6 minutes, outside CI) |
| `make signoff` | everything to GDS, views and the register file report, then `signoff` and the own checks on the final layout (about 5 hours on 8 threads from a clean checkout in run r08, most of it the detailed route, 91 minutes at 26 GB, and the ECO with its new route, 127 minutes at 28 GB; the detailed route of r10 alone took 3.8 hours, that of r11 more than 7 hours on 8 threads, that of r12 5.4 hours and that of r13 6.1 hours on 14) |
| `make model` | Murphi ordering models (outside CI) |
| `make ci` | the landing checks |

Build results go to `build/`, which may be a link to a cache folder.
