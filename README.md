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

The picture shows the routed block of run r15, wires coloured by layer.
The empty rectangles in the south-west and south-east are the four banks;
the densest field, in the north, is the operand register file band with
its read buses.

## Status

The block is not signed off, and release 1.0 is not made. The RTL is
frozen at 01d8d9e and the outline is fixed at 158.76 x 158.76 um. Every
timing figure rests on the bank's typical-only Liberty view, so it is an
estimate.

Three layouts stand behind the figures below.

- Run r15 (`runs/r15_eco.rst`): `signoff run signoff/mxu.toml` reads
  SIGNOFF PASS (29 groups, 18.5 minutes on 12 cores, `runs/signoff.csv`),
  but `make check-clock` fails at 51.7 ps of register skew at SS against
  the 40 ps budget (design review, fault C-2), and the layout was not built
  by one `make signoff`.
- Run r16 (`runs/r16_release.rst`): `make signoff` from an empty build
  folder with the files of 0f70a59. `make check-clock` passes at 35.5 ps
  at SS and 27.6 ps at FF, and every other own check passes. Its sign-off
  run passed 30 groups (slack +26.5 ps at SS and +0.072 ps at FF, clocks,
  routing, DRC, LVS, IR, gate-level simulation, rebuilt views) and stopped
  the frozen check with an error, because the `[frozen]` table of the
  metal-only change then stood in the block's own configuration. r16 has
  no SIGNOFF PASS. The hand-off views under `views/` are r16's.
- Run r17 (`runs/r17_release.rst`): `make signoff` from an empty build
  folder with the current flow files. Its stages up to the global route
  equal r16's, and its detailed route repeated r16's markers pass by pass,
  but the run was stopped in the detailed route, because the whole run
  takes longer than the time it had on its machine.

The current flow files differ from those of r16 in the swap stage: its
setup swaps leave cells on clock nets alone, and the stage fails when the
register skew after all its swaps is over the budget (546086f, 0c88b2c).
r16's swap stage made no setup swap, so its layout is expected to be the
same with these files, but no layout built with them has been signed off.
The static IR drop limit is now the block's share of 2% per rail, and no
sign-off run has judged a layout against it yet.

Still open:

- No SIGNOFF PASS on a layout that one `make signoff` built. From an empty
  build folder the run takes about 7.5 hours on the machine of r16 and
  more on that of r17, where the detailed route's first three passes alone
  took 2 h 51 min.
- The hold slack at FF is +0.045 ps at sign-off on r15 and +0.072 ps on
  r16, with no margin.
- Every timing figure rests on the bank's typical-only Liberty view.

The metal-only ECO scripts (`flow/eco_metal.tcl`, `eco/`,
`signoff/mxu_eco.toml`) are outside `make signoff` and CI. They ran once
on a copy of r15's final layout, with the files of 6b116f1 and, for the
frozen items, of e05fa7b (`cpl_tag[0]` inverted through a spare inverter,
base layers unchanged). That run's
sign-off passed the frozen items, DRC, LVS, routing, slack and electrical
checks, and the testbench failed on the changed netlist at the inverted
tag bit, as it must for a change with no RTL patch.

Figures are from run r15 unless the table names another run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 33 ps uncertainty, 5% OCV, extracted | 1111 ps, WNS >= 0 | +33.7 ps (sign-off) | r15 |
| Hold at FF, 8 ps uncertainty, extracted | WNS >= 0 | +0.045 ps (sign-off) | r15 |
| Slew | 320 ps | 0 pins over (sign-off); worst SE pin 149.9 ps at SS (`make check-scan-enable`) | r15 |
| Clock slew at the typical corner | 60 ps (sign-off) | pass (sign-off); 61.6 ps at one spare flop before the swap of 30fe109 | r15 |
| Static IR drop per rail | at most 2% (the block's share of 3%) | VDD 0.72%, VSS 0.74% (sign-off) | r15 |
| Power, sustained workload at TT | none set | 40.64 mW (sign-off), 24.5 mW of it in the banks | r15 |
| Clock skew over the clk registers | 40 ps at SS (specification, section 9) | 51.7 ps at SS, 34.9 ps at FF (`make check-clock`); 36.1 ps without the two late spare flops | r15 |
| Clock skew over the clk registers, not signed off | 40 ps at SS | 35.5 ps at SS, 27.6 ps at FF (`make check-clock`), insertion 328.4 ps at SS | r16 |
| Clock insertion delay, clk | 400 ps (specification, section 9) | 338.5 ps at SS, 215.2 ps at FF (`make check-clock`) | r15 |
| Hold buffers | 300 per 1,000 flops (specification, section 10.5) | 992 (140 per 1,000 registers), by name count in the stage summary | r15 |
| Hold buffers, not signed off | 300 per 1,000 flops | 973 (135.8 per 1,000 flops, 955 on input-port paths, 18 on shift paths; `make hold-buffers`) | r16 |
| Spare cells | about 1% of cell area | 568 cells in 71 groups, 71 of them flops (`make check-floorplan`) | r15 |
| Issue to first row write into a bank | at most 8 cycles | 6 cycles | 01d8d9e, `make check-latency` |
| Sustained workload | at most 9 cycles per OPA | 8.57 (sign-off) | r15 |
| Cells | about 52,000 | 52,034 after synthesis, 56,913 routed | r15 |
| Utilization at the floorplan | 56% | 55.97% | `make check-floorplan` |
| Aspect ratio, outline | at most 1.3, fixed at freeze | 1.0, 158.76 x 158.76 um | 01d8d9e |
| SLVT share of cells | at most 25% | 0.06% (`make check-vt`) | r15 |
| Global route overflow | 0 | 0 (the final stage's own global route, 784,742 um) | r15 |
| DRC, LVS | clean | pass (sign-off) | r15 |
| Scan chains | every chain shifts clean | 16 chains, 7,096 flops, 0 wrong bits (`make check-scan`) | r15 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups; own check `make check-clock` fails | r15, `runs/signoff.csv` |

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
a line of passed and failed steps. It took 37 minutes on 8 threads in the
last landing check.

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | flow stages, each redone when the content of its inputs changes |
| `make bench`, `mutants`, `coverage` | `signoff` on the testbench |
| `make early` | `signoff --early` on the placed database |
| `make cts`, `grt`, `route`, `eco`, `swap`, `final` | clock tree, global route with repair, detailed route with fill (ending at pass 30), ECO on extracted wires that routes the touched nets with every other wire held (`eco_route`) and the whole block again only if that stops, flavour swaps for setup, hold, register skew and clock slew with no wire change, final database with GDS |
| `make views` | hand-off views under `build/mxu/views/`: GDS, LEF abstract, SS and FF Liberty (one corner a session, no driving cell), netlists with and without physical cells, SPEF per corner, SDC per mode, scan chain description, and the table comparing each model's port timing with the flat timing; the text views are committed under `views/` and compared by sign-off |
| `make regfile` | register file report on the final layout |
| `make eco-metal` | metal-only change (`ECO_PATCH`, by default `eco/cpl_tag_invert.tcl`) on a copy of the final layout, then the check that the base layers are unchanged (`doc/eco.rst`); its router check needs about 40 GB |
| `make signoff-eco-metal` | `signoff` on the changed copy: frozen items against the final layout, and the testbench on its netlist |
| `make check-latency`, `check-reset-x`, `check-floorplan`, `check-scan`, `check-vt`, `check-clock`, `check-scan-enable`, `check-faults` | own checks |
| `make hold-buffers` | hold buffers by path class, clock gate and skew |
| `make prove-row-zero` | k-induction proof that mutant survivor 111 is equivalent at the ports (about 6 minutes, outside CI) |
| `make signoff` | everything to GDS, views and the register file report, then `signoff` and the own checks on the final layout (about 7.5 hours from an empty build folder on 8 threads, the detailed route on 14; in run r16 the stages up to the global route took 67 minutes, the detailed route 5.2 hours at 27 GB, the ECO stage 23 minutes with a 40 GB peak, the swap and final stages 11 minutes; in run r17 the detailed route's passes 0 to 4 took 4.0 hours) |
| `make model` | Murphi ordering models (outside CI) |
| `make ci` | the landing checks |

Build results go to `build/`, which may be a link to a cache folder.
