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

The block is not signed off. The last sign-off run, r08, reads OPEN with
one open item, slew (`signoff/pending`), and two own checks miss on its
layout: clock skew and scan enable slew. The RTL is frozen at 01d8d9e, and
the outline is fixed at 158.76 x 158.76 um. Every timing figure rests on
the bank's typical-only Liberty view, so it is an estimate.

Runs r09 and r10 rebuilt the layout with the fixes of the review of r08
(design review, section 4): a scan enable tree built at placement, clock
gates cloned and placed at their registers, a trunk rule at double
spacing, scan chains grouped by gate, spare cells, a taller register file
region, and slew repaired on global-route wires before detailed routing.
The routed layout of r10 has 0 DRC markers, setup +36.2 ps at SS and hold
-4.4 ps at FF on extracted wires (input-port paths only), 929 hold buffers
and a register skew of 50.8 ps at SS, over the 40 ps budget
(`runs/r10_route.rst`). Run r11 (`runs/r11_release.rst`) adds a hold
guard on input-port paths at global route and was built by `make signoff`
from an empty build folder. It reached detailed routing with setup +0.5 ps
at SS, hold +0.2 ps at FF, no overflow and no slew miss. Its detailed
route takes longer than a working session: the first try, on 14 threads,
was stopped in pass 11 with 97 markers left, and the second, on 8
threads, repeated its marker counts exactly and was in pass 32 with 1
marker left after 7.1 hours when the session ended. No layout after r08
has been signed off, and
no hand-off view is committed yet, so sign-off's rebuilt items fail until
one is. The clock skew of the r11 tree (49.6 ps at SS before routing) is
over the 40 ps budget; its cause and the tree variants tried are in the
r11 record. Run r12 (`runs/r12_tree.rst`, files of ba7be7d, the same
placement) builds the tree without the tree builder's insertion delay and
balances the ungated registers on their leaf nets: 31.7 ps at SS and
20.1 ps at FF on estimated wires at the tree stage, 848 hold buffers. It
reached detailed routing with setup +1.6 ps at SS, hold +0.1 ps at FF, no
overflow and no slew miss. Its detailed route, on 14 threads, stopped at
pass 30 after 5.4 hours with 1 marker, spent mostly in one register file
square above bank 3; on its own extraction it read setup +37.4 ps at SS,
hold -0.2 ps at FF and 32.6 ps of skew at SS. Those figures are not sound:
260 of the tree's delay nets shared a name with a delay buffer, so the
SPEF reader dropped their parasitics, and the tree stage now names them
apart (0381c6a). The r12 layout served as a trial of the ECO stage with
`eco_route`. Run r13 (`runs/r13_eco.rst`) rebuilt the tree with the delay
nets named apart and routed the same placement again in 6.1 hours, with 1
marker after pass 30. On the route stage's extraction it reads setup
+35.3 ps at SS, hold +0.1 ps at FF and a skew of 33.0 ps at SS. Its ECO
stage added 7 cells and routed the 15 touched nets in one round of
`eco_route`, with every other wire held: 1,467 s for the stage, setup
+35.3 ps at SS, hold +2.1 ps at FF, no slew miss, 960 hold buffers. The
final layout, views and sign-off of r13 had not run when this was
written. The table keeps the r08 sign-off figures and names the newer
runs where they measured a figure.

Figures are from run r08 (files of 65d1ea6, RTL of 01d8d9e) unless the table names another.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 33 ps uncertainty, 5% OCV, extracted | 1111 ps, WNS >= 0 | +15.0 ps (sign-off) | r08, 65d1ea6 |
| Hold at FF, 8 ps uncertainty, extracted | WNS >= 0 | +3.3 ps (sign-off) | r08, 65d1ea6 |
| Slew | 320 ps | 178 pins over at SS, worst 793 ps on register file SE pins (pending) | r08, 65d1ea6 |
| Static IR drop per rail | at most 3% (2% for the block) | VDD 0.59%, VSS 0.73% | r08, sign-off |
| Power, sustained workload at TT | none set | 39.4 mW | r08, sign-off |
| Clock skew over the clk registers | 40 ps at SS (specification, section 9) | 83.8 ps at SS (sign-off), 89.5 ps (`make check-clock`); r13 after the ECO 33.0 ps at SS, 21.7 ps at FF (ECO stage report) | r08; r13 |
| Port skew, clk | 55.6 ps | 42.5 ps at SS | r08, sign-off |
| Clock insertion delay, clk | 400 ps (specification, section 9) | 358.8 ps at SS | r08, `make check-clock` |
| Hold buffers | 300 per 1,000 flops (specification, section 10.5) | 7,805 (1,100 per 1,000 flops); r13 after the ECO 960 (136 per 1,000 registers) | r08, `make hold-buffers`; r13 ECO stage |
| Spare cells | about 1% of cell area | none; r09 and r10 568 cells in 71 groups, 73.5 um2 | r08; r09 |
| Issue to first row write into a bank | at most 8 cycles | 6 cycles | 01d8d9e, `make check-latency` |
| Sustained workload | at most 9 cycles per OPA | 8.57 | r08 sign-off |
| Cells | about 52,000 | 52,034 after synthesis, 61,672 routed; r13 56,843 after the ECO | r08; r13 |
| Utilization at the floorplan | 56% | 55.97% | 01d8d9e, `make check-floorplan` |
| Aspect ratio, outline | at most 1.3, fixed at freeze | 1.0, 158.76 x 158.76 um | 01d8d9e |
| SLVT share of cells | at most 25% | 0.17% | r08, `make check-vt` |
| Global route overflow | 0 | 0; r10 routed layout 0 (the final stage's global route, 57,445 nets) | r06; r10 |
| DRC, LVS | clean | pass | r08 sign-off |
| Scan chains | every chain shifts clean | 16 chains, 7,096 flops, 0 wrong bits | r08, `make check-scan` |
| Sign-off | SIGNOFF PASS | OPEN: electrical (slew, in `signoff/pending`), 28 checks pass | r08, `runs/signoff.csv` |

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
| `make signoff` | everything to GDS, views and the register file report, then `signoff` and the own checks on the final layout (about 5 hours on 8 threads from a clean checkout in run r08, most of it the detailed route, 91 minutes at 26 GB, and the ECO with its new route, 127 minutes at 28 GB; the detailed route of r10 alone took 3.8 hours, that of r11 more than 7 hours on 8 threads, and that of r12 5.4 hours on 14) |
| `make model` | Murphi ordering models (outside CI) |
| `make ci` | the landing checks |

Build results go to `build/`, which may be a link to a cache folder.
