.. =============================================================================
.. spec.rst  Andesite-MXU specification
.. =============================================================================

==========================
Andesite-MXU Specification
==========================

1 Design
========

Andesite-MXU is the INT8 outer-product matrix engine of one server CPU core.
It takes decoded ops from the core's issue stage, keeps NREG operand
registers of 32 INT8 values in standard-cell flops, multiplies them in an
array of 32 signed 8x8 multipliers that feed eight 4-way dot products, and
accumulates the dot products into 32 tiles of 8x8 INT32 values held in four
single-port SRAM banks. One accumulator row of eight INT32 values is read,
updated and written back every cycle, so an outer-product accumulate (OPA) of
eight rows issues every 8 cycles at peak.

The block is one flat hardened level, ``mxu``, in ASAP7 at 0.9 GHz. It holds
about 52,000 standard cells and four fakeram7_64x256 macros. The chip carries
64 copies, one per core, so the block is sized for area first.

What is seen at the ports and registers is given in the interface
specification (Andesite-MXU Interface Specification). This document gives the
implementation: units, pipeline, scheduling, clocks, floorplan and budgets.

2 Units
=======

The engine is built from the units below. Instance names are fixed because
the floorplan scripts and the register file report find cells by them.

=============== ============ ====================================================
Instance        Module       Contents
=============== ============ ====================================================
u_sched         mxu_sched    op queue (4), completion tracker (8), row
                             sequencer, LOAD lane, hazard scoreboard, bank
                             conflict check, forwarding select, store credits
u_opreg         mxu_opreg    NREG x 256 flops, A, B and store read ports, fill
                             and move write ports
u_array         mxu_array    A and B operand registers, 32 signed 8x8
                             multipliers, eight 4-way dot products
u_rowpath       mxu_rowpath  stage control, bank ports, row select, forwarding,
                             eight INT32 adders, W register
u_bank0..3      mxu_sram     SRAM wrapper around fakeram7_64x256 (u_ram)
u_fill          mxu_fill     two-entry fill buffer whose head is the input
                             register
u_store         mxu_store    six-entry store queue whose head drives the port
u_regs          mxu_regs     register port handshake, synchronizers, CTRL and
                             counters
=============== ============ ====================================================

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers mxu_sram, mxu_clock_gate (ICGx1 with SE on scan_en), mxu_sync and
mxu_reset_sync.

3 Size parameter
================

NREG sets the number of operand registers, from 6 to 12. It changes neither
the op encoding nor the throughput. It is set from the first full synthesis to
bring the total nearest 52,000 cells. The value and the cell counts by unit
are recorded with the synthesis run in the runs table.

4 Row pipeline
==============

4.1 Stages
----------

A row passes six stages, one per cycle. The scheduler registers a row at its
pick edge P. An op accepted at edge 0 is picked at edge 1 at the earliest.

===== ============ ===========================================================
Stage Cycle        Work
===== ============ ===========================================================
S     P-1 to P     hazard, conflict and credit checks; the row is registered
R     P to P+1     A group read every OPA row, B read on the first OPA row
M     P+1 to P+2   32 products registered
D     P+2 to P+3   eight dot sums registered; bank read address presented,
                   the SRAM reads at edge P+3
A     P+3 to P+4   SRAM row or forwarded row, plus dot sums, into the W
                   register; a store beat enters the store queue at P+4
W     P+4 to P+5   W register drives the bank, written at P+5; MOVE writes
                   its register at P+5
===== ============ ===========================================================

An OPA accepted at edge 0 writes its first row at edge 6, which is within the
architectural limit of 8 cycles. No stage can be added to this path.

Tile t row r is stored in bank r mod 4 at bank address {t, r[2]}. OPA and
ZERO take eight row slots, rows 0 to 7 in order. STORE and MOVE take one.

4.2 Scheduling rules
--------------------

The scheduler starts at most one row-path op (OPA, ZERO, STORE, MOVE) and one
LOAD in a cycle, each kind in acceptance order. Four rules keep the row path
correct.

1. Bank conflict. The row picked at P reads at P+3, and the row picked at P-2
   writes at P+3. If the earlier row writes and the candidate reads the same
   bank, the scheduler picks nothing in that cycle and counts one CONFLICT
   cycle. Within an op, rows r and r-2 lie in different banks, so a bubble
   only falls between ops. In a stream of eight-row ops each edge reads and
   writes different banks, so back-to-back OPAs, also into one tile, run with
   no bubble.
2. Forwarding. If the row picked at P-1 writes the same tile row that the
   candidate reads, the candidate's A stage takes the W register instead of
   the SRAM output. This select and the 32-bit add form the single-cycle loop
   of the A stage.
3. Operand registers. Each register has a pending-write bit, set when a LOAD
   or MOVE to it starts and cleared when its write lands. An op that reads a
   register waits while the bit is set or while an older LOAD to it has not
   started. A LOAD waits until every older op has finished reading its
   register, every older write to it has landed, and no older row-path op that
   has not started reads or writes it. A LOAD may therefore start ahead of an
   older row-path op only when they share no register.
4. Store credits. A STORE starts only with one of six credits, which returns
   when its beat is transferred on the L2 store port. The row path therefore
   never stalls once an op has started.

B is read once per OPA and held. A is read for every row, so a register used
as A stays busy for eight R stages. A LOAD starts when the fill buffer head is
valid, writes its register one edge later and frees the head.

The ordering models of section 4.6 settled the exact form of rule 3 and of
the LOAD lane:

* A LOAD registered at edge L writes at L+1, so a read in the cycle from L to
  L+1 still sees the old value. A LOAD to an OPA's A register starts one edge
  after the edge that picks the OPA's last row at the earliest. A register STORE keeps its register
  busy while it is in its R or M stage. A started OPA never holds a LOAD on
  its B register, because B is read in the first R stage.
* A LOAD may start only on a fill beat that no earlier LOAD has claimed. A
  LOAD in its write cycle still holds the head, so the next LOAD starts one
  edge after the pop at the earliest. Without this rule two LOADs back to back
  take one beat, and the fill stream shifts by one.
* A MOVE waits like a reader of its destination: while its pending bit is set
  or an older LOAD to it has not started. It needs no check against older
  readers, because it writes at P+5, after every older read.
* A register number of NREG or more sets no pending bit, and the other checks
  of rule 3 compare it like a register number, so ops that name the same such
  number keep the order of rule 3. The op keeps its place in its lane.
* A rule 1 bubble only falls ahead of an op's first row, so reader tracking
  does not count bubbles.
* A pending bit is never bypassed. A reader is picked one edge after the
  write lands at the earliest.
* A credit returned by a transfer at edge n is first used by a STORE picked
  at edge n+1.

4.6 Ordering models
-------------------

Two Murphi models, run by ``make model`` outside CI, check the ordering rules
at the smallest sizes at which requests collide.

The message model holds the op, fill beat, store beat and completion
messages, with a queue of 3, a tracker of 5, two store credits, two operand
registers and out-of-range register numbers. A message that a state does not
expect is an error. It checks that beats pair with ops in acceptance order,
that every op completes once and in order, that a STORE completes only after
its beat is transferred, and that the engine always drains under any store
stall, also when the L2 side holds fill beats until older store beats have
left. It leaves out cycle timing, register data, beats offered before their
LOAD, ENABLE, counters and resets.

The pipeline model runs the S, R, M, D, A and W stages cycle by cycle with the
op queue, tracker, pending bits, reader tracking, rule 1 bubbles, W
forwarding, credits, fill buffer and store queue. Every bank row, register,
beat and W value carries the number of the op that wrote it, so a stale read
anywhere is an error. It checks that no bank is read and written at one edge,
that every read sees the latest older write, that beats leave in STORE order,
and that the engine always drains. Tiles have four rows instead of eight, so
an A register is busy for four R stages, and the second tile stands in for
the other row of each bank. It leaves out illegal ops, ENABLE, counters,
resets and arithmetic, and its drain check runs with a tracker of 3.

Each model was seen to fail with each rule broken in turn. The contract first
given to the models lacked the fill-beat claim and the MOVE checks above, and
the models found a counterexample for each. Every counterexample is a case of
the testbench.

4.3 Completion tracker
----------------------

The tracker holds the tags of accepted ops in acceptance order, eight
entries, and is allocated when an op is accepted. op_ready is low while it is
full. Starting an op never needs a new entry, so a full tracker cannot block
an older op that holds an entry, and every op drains once the L2 ports move.
The head entry is retired with one completion once its op is done, as the
interface specification defines done.

4.4 Store queue size
--------------------

A STORE picked at P takes a credit, enters the queue at P+4 and leaves at P+5
at the earliest, and the returned credit can be used for a pick at P+6. Six
credits therefore sustain one row STORE per cycle, so a tile drains in eight
cycles. A queue of two would give two beats every six cycles and hold up the
in-order row path behind a tile drain.

4.5 Sustained throughput
------------------------

Throughput is measured by the testbench's workload run. It runs six tile
jobs, each a ZERO, 32 back-to-back OPAs into the tile with the LOADs of the
next operands overlapping them, and eight row STOREs. The figure ``cpi`` is
the number of cycles from the first acceptance to the last completion,
divided by the number of OPAs, so ZERO, STOREs, pipeline fill and drain are
included. The row slots alone give (8 + 256 + 8) / 32 = 8.5. The limit is
9.0.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The compute clock is the L2 pipeline clock of 1.8 GHz divided by two, so the
L2 ports are timed synchronously on ``clk`` at the boundary. The register
port runs on its own clock.

======== =========== ========== ==============================================
Clock    Functional  Scan shift Registers
======== =========== ========== ==============================================
clk      1111 ps     10 ns      all but the register port's own
cfg_clk  5 ns        10 ns      register port handshake, about 90 flops
======== =========== ========== ==============================================

5.2 Crossings
-------------

The register port crosses into ``clk`` by a four-phase request and
acknowledge. Each level passes a two-flop synchronizer. The address, write
data and write flag are loaded into ``cfg_clk`` registers at the edge that
raises the request, and the read data into a ``clk`` register at the edge
that raises the acknowledge. The other side first uses a held value at the
second edge of its clock after the one at which the first synchronizer
stage can catch the level, and the held value is bounded to settle within
1111 ps of its launch, so every multi-bit value is stable when it is
sampled. The held registers have no reset.

5.3 Resets
----------

``rst_n`` and ``cfg_rst_n`` each pass a two-flop synchronizer in their own
domain and drive synchronous resets. Every flop has a synchronous reset or
none. Each reset must be held for at least 16 ``clk`` cycles and 8 ``cfg_clk``
cycles with both clocks running. The length is set by the handshake: when a
compute reset meets a read whose acknowledge is on its way to the
configuration side, that side must see the acknowledge, or see it withdrawn,
and lower its request before the compute side leaves reset, or the compute
side would perform the read again. 8 ``cfg_clk`` cycles cover the two-flop
synchronizer, the capture edge and the request's return through the compute
synchronizer with margin. The configuration reset needs the same length so
that a stale acknowledge has fallen before that side accepts a new request.

The behaviour of each reset seen at the ports is given in the interface
specification, section 7.

5.4 Modes
---------

========= ========= ===========================================================
Mode      scan_en   Use
========= ========= ===========================================================
func      0         functional, clocks as above
shift     1         scan shift at 100 MHz on both clocks
========= ========= ===========================================================

In shift, scan_in and scan_out have 4 ns of the 10 ns period outside the
block each way, and the functional ports keep their functional budgets.

Every flop is scanned. There are 16 chains. Chain 15 holds the ``cfg_clk``
flops and chains 0 to 14 the ``clk`` flops, so no chain crosses a clock
domain. No chain ends on the first stage of a synchronizer. ASAP7 has no
scan-replace support, so flops are swapped to SDFH cells and stitched by
location after global placement by the project's own scripts. The SDFH cells
drive only QN, so data inverts at every flop along a chain.

6 Memories
==========

Each bank is a fakeram7_64x256 of 33.25 x 46.8 um with all signal pins on its
left edge on M4. It reads in 218 ps and needs 50 ps of setup and hold. Its
Liberty view is typical only, so it is timed with a 10% derate at every
corner, and timing figures that rest on it are estimates. The kit ships only a
stub for its behaviour, so the project has its own model with one read or
write per cycle.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle whose aspect ratio is at most 1.3, set for 56%
utilization. Utilization is standard cells and macros over the core area,
measured at the floorplan on the netlist with its scan flops, before taps,
buffers and the clock tree. The outline follows from the first full
synthesis at NREG 12 and was fixed at RTL freeze (section 11).

============================================ ==================
Item                                         Value
============================================ ==================
Standard cells with scan flops, NREG 12      7,138.7 um2
Four banks, 33.25 x 46.8 um each             6,224.4 um2
Core area at 56%                             23,863 um2
Square core side                             154.48 um
Core side on the row and track grid          154.44 um (572 rows)
Margin to the die edge                       2.16 um
Die                                          158.76 x 158.76 um
Aspect ratio                                 1.0
============================================ ==================

The margin of 2.16 um is a multiple of the row height (0.27 um), the site
width (0.054 um) and the M4 track pitch (0.048 um), so the banks' M4 pins,
flush with the core edge, land on M4 tracks. Later netlists of the same RTL
measure 55.97% to 56.20% on this outline.

7.2 Regions
-----------

The floorplan follows the data flow from the L2 pins on the north edge to the
banks in the south.

======================= ======================================= ===============
Region                  Place                                   Orientation
======================= ======================================= ===============
Banks 0 and 2           south-west corner, flush with the west  MY, pins face
                        and south core edges, stacked            east
Banks 1 and 3           south-east corner, flush with the east  R0, pins face
                        and south core edges, stacked            west
Row path                channel between the bank columns, at
                        the bank pin faces
Multiplier array        above the row path
Operand register file   north band east of the control corner
L2 ports                along the north edge
Scheduler and register  north-west corner above banks 0 and 2
port
======================= ======================================= ===============

The register file region is sized for NREG 12 at no more than 55% local cell
density, because its read muxes, the A fan-out and the B bus meet the fill
writes there. The size counts the 13% by which the unit's cells grew from the
scan netlist to the routed layout of run r08, where the 60% sizing ended 64.6%
full. Its south edge comes down into the channel between the bank columns,
which left the array and row path to fill the channel's south end, next to
the bank pins. Slicing it by 32-bit group keeps B local to each dot-product
column, so only the A bus and the fill bus run across the band.

7.3 Pins
--------

West pins lie above the west bank column on M4 and M6. North pins lie on M5
and M7, with the L2 data ordered by 32-bit group to line up with the register
file slices. Scan pins lie on the south edge between the bank columns.
Signals use M1 to M7. M8 and M9 belong to the core's grid.

8 Power grid
============

The grid uses M1 and M2 rails and straps on M5, M6 and M7. The block's supply
pins are its M7 straps, on which the core's M8 straps land. Each bank's M4
supply pins are strapped on M5.

Static IR drop is limited to 3% of the supply per rail. The drop of the
core's M8 and M9 grid adds to the block's, so the block is designed for 2%
and leaves 1% to the core. The analysis is fed only where the core's M8
straps cross the block's M7 supply straps. The integration notes give the
strap pitch assumed. Each bank adds 3.5 mW at full rate.

9 Clock tree
============

The ``clk`` tree is built from the west ``clk`` pin over the register file,
array and row path. A buffer beside the pin drives the trunk, so the
insertion delay does not depend on the driver outside.

Each clock enable of the RTL has one clock gate, which can drive up to 259
registers across a whole region. Before the tree is built, a gate whose
registers spread over more than 36 um, or which drives more than 128
registers, is cloned: its registers are split by place into parts, and each
part gets a copy of the gate with the same clock, enable and test enable,
placed at the middle of its registers. The twelve register-file gates become
48 parts of 64 registers each, so no gated branch crosses the region.

The nets above the gates and the register leaves use a non-default rule of
twice the spacing on M4 to M7, at the layers' own width. Every routing
layer is rectangle-only, and a trunk at twice the width as well slowed
detailed routing to half its speed (run r09). Gate groups whose
registers are clocked more than 10 ps ahead of the median get delay buffers
on their clock input. The ungated registers of a leaf net are split into
clusters, each register within 10 um of another in its cluster, and each
cluster gets a delay chain of its own.

The skew budget over the ``clk`` registers is 40 ps at the slow corner, and
the insertion delay budget is 400 ps. Both are measured on the final layout
by ``make check-clock``. Where the routed tree is over the skew budget, the
swap stage moves clock buffers to another flavour, which changes no wire: a
buffer above the earliest registers gets a slower flavour and one above the
latest a faster one, and a round that does not lower the skew is taken
back.

The bank clock pins are tapped from a higher level of the tree, so the banks
are clocked slightly ahead of the flops that drive their inputs. That covers
the 50 ps hold at the bank inputs and gives the read path more time, and it
costs setup on the write-data and address paths into the banks, which have
over 400 ps to spare. The ``cfg_clk`` tree is small and lies in the
north-west corner.

10 Budgets
==========

10.1 Stage budgets
------------------

Each stage must fit 1111 ps less 33 ps of setup uncertainty and the 5%
derate at the slow corner (SS, 0.63 V, 100 C), which leaves about 1027 ps of
derated path including clock-to-output and setup. The targets at placement
are as follows.

============================================== =============
Path                                           Target
============================================== =============
Register file read to operand registers        700 ps
Multiply, with the A fan-out to eight columns  850 ps
Dot sums                                       600 ps
Bank read (240 ps with derate), select, add    850 ps
W register to bank write data (50 ps setup)    450 ps
L2 input pin to first flop, flop to L2 pin     450 ps
============================================== =============

The port budgets leave 1111 - 555 = 556 ps inside the block on the L2 ports
and 666 ps on the core ports, so every port has a register next to its pin.

10.2 Threshold voltage
----------------------

SLVT cells are limited to 25% of cells. Flops use LVT. The clock tree is
built of LVT cells, and the swap stage may move a clock buffer to RVT or SLVT
to trim the register skew, and to SLVT to meet the clock slew limit.
Synthesis maps logic to LVT and RVT only, and timing repair may add SLVT.

10.3 Static IR drop
-------------------

The limit of 3% applies to each rail at the power analysis corner (TT,
0.70 V), which gives 21 mV. The block is designed for 2% (14 mV) and leaves
1% (7 mV) to the core's M8 and M9 grid and its bumps, because the two drops
add. The analysis feeds the block only at the crossings of the core's M8
straps with the block's M7 straps (integration notes, section 3), so the
block's figure contains no part of the core grid's drop.

10.4 Scan chains
----------------

At NREG 12 the design holds 7,096 flops, 83 of them on ``cfg_clk``. Chain 15
holds those 83, and the 7,013 ``clk`` flops are spread over chains 0 to 14 at
467 or 468 each, so a full load takes 468 shift cycles, or 4.7 us at 100 MHz.
The ``clk`` flops are grouped by the net on their clock pin, which is one
clock gate part or the ungated clock. Groups follow each other in eight
columns across the block, each group's flops in a loop through its own area,
and the sequence is cut into 15 equal chains. Most shift paths from QN to SI
then stay under one gate part, where the tree adds little skew, and need no
hold buffer. Chain ends no longer lie next to the scan pins, so the scan
ports' nets cross the block once each.

10.5 Hold buffers
-----------------

Every hold buffer is paid 64 times on the chip, so the block has a budget
for them. On the final layout of run r08, 6,110 of its 7,805 hold buffers
sat on shift paths from QN to SI, 1,688 behind input ports and 7 on
functional paths between registers. A shift path from QN straight to the
next SI fails hold at FF by a few ps, because the 8 ps hold uncertainty
applies in shift too. An L2 fill input, whose minimum input delay is 0
against the mean clock arrival, meets its register with less delay than the
register's hold time plus that uncertainty.

The budget is 300 hold buffers per 1,000 flops, and at most 20 per 1,000 on
functional paths between registers. The flow repairs hold with no margin
beyond the SDC's uncertainty before routing, except on input-port paths,
which get 6 ps at global route. In run r10 those paths were the only hold
misses after extraction (up to 5.1 ps), because their budget counts from
the mean clock arrival, which the capture register's clock leaves when
extraction moves it. The ECO stage repairs hold with no margin beyond the
SDC's uncertainty, whether it routes only the changed nets or the whole
block again, and after a whole-block route the hold swaps of the swap stage
mend what the new wires take. ``make hold-buffers`` counts the buffers by class
on the final layout.

10.6 Spare cells
----------------

Spare cells allow metal-only changes after release. About 1% of the cell
area is placed as groups of eight cells, each with one cell of every kind
below and a tie-low cell that holds every input at 0. The groups are spread
over each region in proportion to its logic and named
``spare_REGION_INDEX_KIND``, so an ECO script finds them by name.

========== ======================== ===========================================
Kind       Cell                     Note
========== ======================== ===========================================
flop       SDFHx1_ASAP7_75t_L       clock on ``clk``, off the scan chains
nand       NAND2x1_ASAP7_75t_L
nor        NOR2x1_ASAP7_75t_L
aoi        AOI22x1_ASAP7_75t_L
oai        OAI22x1_ASAP7_75t_L
inv        INVx2_ASAP7_75t_L
buf        BUFx4_ASAP7_75t_L
tie        TIELOx1_ASAP7_75t_L      drives every input of its group
========== ======================== ===========================================

11 RTL freeze
=============

The RTL was frozen at commit 01d8d9e, the RTL of the first full pass through
routing and sign-off. The outline is fixed with it, as follows.

============================================ ==================
Item                                         Value
============================================ ==================
Die width                                    158.76 um
Die height                                   158.76 um
Die area                                     25,204.7 um2
Aspect ratio                                 1.0
Core                                         154.44 x 154.44 um
============================================ ==================

From freeze on, an RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason. The sign-off configuration
holds the die area as a goal, so a changed outline fails sign-off.
