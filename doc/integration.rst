.. =============================================================================
.. integration.rst  Rules for placing the engine in the core
.. =============================================================================

==================================
Andesite-MXU Integration Notes
==================================

1 Placement
===========

1.1 Outline and layers
----------------------

The engine is one flat hard block, ``mxu``, placed once in each core of the
64-core part. Its outline is 158.76 x 158.76 um and was fixed at RTL freeze
(Andesite-MXU Specification, section 11). The block routes its signals on M1
to M7 and leaves M8 and M9 to the core's power grid. The abstract obstructs
M1 to M7 over the whole outline and has no pin, wire or obstruction on M8 or
M9. The core's grid therefore runs across the block freely, while no core
signal can cross it below M8.

1.2 Pin map
-----------

The signal pins lie on the west, north and south edges. The east edge has
none. The table gives each interface with its layers and the span of its pin
centres along the edge, in the block's frame with the origin at the
lower-left corner of the outline, from the abstract of run r15.

=========== ================== =========================================== ======= ===================
Edge        Interface          Ports                                       Layers  Span (um)
=========== ================== =========================================== ======= ===================
West        decoded op         op_valid, op_ready, op_data[39:0]           M4      y 138.49 to 156.54
West        completion         cpl_valid, cpl_tag[7:0]                     M6      y 134.54 to 135.57
West        clocks and resets  clk, rst_n, cfg_clk, cfg_rst_n              M6      y 132.88 to 133.26
West        register port      reg_req, reg_we, reg_addr[11:0],            M4, M6  y 98.65 to 107.15
                               reg_wdata[31:0], reg_ack, reg_rdata[31:0]
North       L2 handshake       l2_fill_valid, l2_fill_ready,               M7      x 40.59 to 40.98
                               l2_store_valid, l2_store_ready
North       L2 data            l2_fill_data[255:0], l2_store_data[255:0]   M5, M7  x 47.38 to 156.56
South       scan chains        scan_in[15:0], scan_out[15:0]               M5, M7  x 39.80 to 114.45
South       scan enable        scan_en                                     M7      x 79.38
=========== ================== =========================================== ======= ===================

Neighbouring pins on one layer are 0.096 um apart on M4 and M5 and 0.128 um
apart on M6 and M7, which leaves one free track between two pins (run r15).

The L2 data pins follow the register file slices (Andesite-MXU
Specification, section 7.3). Each 32-bit group holds its fill and store bits
alternately, starting with the fill bit, and the groups run from west to
east. The table gives the span of each group in run r15.

======= ========== ====== ===================
Group   Bits       Layer  Span (um)
======= ========== ====== ===================
0       31:0       M7     x 47.38 to 55.44
1       63:32      M5     x 63.80 to 69.85
2       95:64      M7     x 76.30 to 84.37
3       127:96     M5     x 86.56 to 92.60
4       159:128    M7     x 105.10 to 113.17
5       191:160    M7     x 119.57 to 127.63
6       223:192    M7     x 134.03 to 142.10
7       255:224    M7     x 148.50 to 156.56
======= ========== ====== ===================

The scan pins run in chain order from west to east, with each chain's
scan_in and scan_out side by side. Chains 0 to 7 lie west of scan_en and
chains 8 to 15 east of it.

1.3 Grid and orientation
------------------------

With the block's origin at (0, 0), each of its 683 signal pins lies on a
track of the kit's routing grid (run r15). The track pitch is 0.048 um on M4
and M5 and 0.064 um on M6 and M7. The core must place the block with its
origin on a multiple of 0.192 um in x and in y to keep the pins on the
core's tracks.

The block is placed in R0 only. The outline is not a whole number of either
pitch (158.76 um is 3307.5 pitches of 0.048 um and 2480.625 pitches of
0.064 um). A mirrored placement therefore leaves the pins of one of the two
layers off the core's tracks, on the west edge for MX, on the north and
south edges for MY, and on all three for R180. A rotation by 90 degrees
turns each layer across its preferred direction and lays the M7 supply
straps parallel to the core's M8 straps, which then cannot feed them. A
core that is mirrored as a whole at chip level carries the block with it
and keeps this placement.

2 Keep-out and abutment
=======================

2.1 Halo
--------

The block keeps its cells, rails and supply straps inside its core area,
about 2.16 um within the outline (Andesite-MXU Specification, section 7.1).
Only pin wires cross that margin. The M7 supply straps, which the abstract
shows as pins, lie at the distances below from the outline in run r15.

======= =========================================== ==========
Edge    Nearest M7 supply strap                     Distance
======= =========================================== ==========
West    VSS strap from x 3.888 um                   3.888 um
East    VDD strap up to x 156.304 um                2.456 um
North   strap ends at y 156.609 um                  2.151 um
South   strap ends at y 2.151 um                    2.151 um
======= =========================================== ==========

No halo is needed for the layout rules. The core may place standard cells
against the outline on all four edges, with its endcaps where its rows end.

2.2 Abutment
------------

The west, north and south edges carry pins on M4 to M7, and each pin wire
leaves the block straight out on the pin's layer and track. Standard cells
may lie under these wires, but nothing that obstructs M4 to M7 (another
``mxu``, an SRAM or any other hard block) may lie against a pin edge. Only
the east edge may abut such a neighbour. The M7 straps stay 2.456 um from
that edge, far more than the M7 spacing rule needs.

Two instances of ``mxu`` in R0 cannot abut. East against west would cover
the west pins, and north against south would cover the L2 and scan pins.

2.3 Routing space at the pin edges
----------------------------------

The core's L2 logic is best placed north of the block, and its issue stage
and register port requester west of it, so that each bus runs straight out
on the tracks of its pins. Where a bus has to turn along the edge instead,
it needs one track per pin on the two layers that cross the pin layers. The
table gives that width at full use of the tracks, from the pin counts of run
r15 and the kit's pitches. A router needs more than this lower bound, and no
core has yet been routed against the abstract.

======= ====== ========================== =========================
Edge    Pins   Layers of the turn         Width at full track use
======= ====== ========================== =========================
West    134    M5 and M7, 67 tracks each  7.5 um
North   516    M4 and M6, 258 tracks each 28.9 um
South   33     M4 (17) and M6 (16)        1.8 um
======= ====== ========================== =========================

3 Power
=======

3.1 Supply pins
---------------

The block's supply pins are its VDD and VSS straps on M7. They run north to
south over the core area, from y 2.151 to 156.609 um, in pairs with each VDD
strap 0.128 um east of its VSS strap. The table gives the straps of run r15.

=============================== ============== ==============
Item                            VSS            VDD
=============================== ============== ==============
Straps                          15             15
Width                           0.544 um       0.544 um
Pitch                           10.8 um        10.8 um
Centre of the first strap       x 4.160 um     x 4.832 um
Centre of the last strap        x 155.360 um   x 156.032 um
=============================== ============== ==============

3.2 Core straps and feed points
-------------------------------

The block's static IR analysis assumes core M8 straps that run east to west
across the whole block, 24 um apart for each rail, with a via stack down to
M7 wherever an M8 strap crosses a block strap of its rail. The first VDD
strap lies 14.16 um and the first VSS strap 26.16 um above the south edge of
the outline, which is 12 um and 24 um above the block's core edge. The table
lists the M8 straps over the block and the feed points they make.

====== ================================================ ============
Rail   M8 straps, y (um)                                Feed points
====== ================================================ ============
VDD    14.16, 38.16, 62.16, 86.16, 110.16, 134.16       90
VSS    26.16, 50.16, 74.16, 98.16, 122.16, 146.16       90
====== ================================================ ============

The analysis holds each feed point at the ideal supply. The drop in the
core's M8 and M9 straps, in the vias above M7 and in the bumps is therefore
the core's share, and the width of the M8 straps is the core's choice. A
coarser pitch, or straps off these offsets, moves drop from the core's share
into the block's. If the core's grid differs, the feed points must be
generated again for the new pitch and offsets (``scripts/power_sources.py``)
and the block's analysis repeated.

3.3 Static IR drop
------------------

The limit is 3% of the supply per rail at TT (0.70 V), shared between the
block and the core because their drops add (Andesite-MXU Specification,
section 10.3). The table gives the budget and the figures for the sustained
workload from the sign-off of run r15. The power and the drop are
estimates, because the banks' power rests on their typical-only view and
an assumed figure.

======================================== ===========================
Figure                                   Value
======================================== ===========================
Block power at TT, sustained workload    40.6 mW (58 mA per rail)
Power of the four banks within it        24.5 mW
Drop on VDD                              0.72% (5.02 mV)
Drop on VSS                              0.74% (5.19 mV)
Block budget per rail                    2% (14 mV)
Core budget per rail                     1% (7 mV)
======================================== ===========================

Each bank carried the power that its Liberty view gives for the workload
plus 3.5 mW, the figure for a bank at full rate (Andesite-MXU Specification,
section 8), which comes to about 6.1 mW a bank (2.60 to 2.65 mW from the
view in run r15). The core's grid must keep its
drop from the bumps to the feed points above the block within 1% (7 mV) per
rail. The block's drop
in run r15 would leave more room, but the core's budget stays at 1% so that
a later layout of the block may use its full 2%.

4 Clocks
========

4.1 Compute clock
-----------------

The ``clk`` tree starts at a buffer beside the west clk pin, so its insertion
delay does not depend on the driver outside (Andesite-MXU Specification,
section 9). The table gives the clock figures of run r15 at the slow corner
(SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C), for the rising
edge. The model rows are read from the timing models and include the
block's 5% OCV. The arrival rows and the bank lead come from the flow's ECO
stage, and the spread rows from the sign-off of run r15. Like the block's
other timing figures, they are estimates, since the bank is timed on its
typical-only view.

================================================ ================ ================ ==========
Figure                                           SS               FF               Source
================================================ ================ ================ ==========
clk, earliest clock pin (min_clock_tree_path)    196.6 ps         127.2 ps         models
clk, latest clock pin (max_clock_tree_path)      328.8 ps         210.3 ps         models
clk, mean arrival at the registers               290.3 ps         183.2 ps         ECO stage
clk, port registers' spread about the mean       17.6 ps          11.3 ps          sign-off
Banks ahead of the clk register mean             56.0 to 70.7 ps  34.1 to 42.6 ps  ECO stage
cfg_clk, earliest and latest clock pin           34.9, 123.7 ps   21.9, 74.6 ps    models
cfg_clk, mean arrival at the registers           116.1 ps         68.9 ps          ECO stage
cfg_clk, port registers' spread about the mean   68.6 ps          40.4 ps          sign-off
================================================ ================ ================ ==========

Sign-off allows the clk port registers a spread of 55.6 ps. The core must
balance the clk pin against the core's registers on the mean register
arrival. The pin must be reached earlier than the core's registers that
exchange data with the block by that mean (290.3 ps at SS and 183.2 ps at FF
in run r15), because the port budgets (Andesite-MXU Specification, section
10.1) count from it. The earliest pin in the models is a bank clock pin,
which is tapped ahead of the registers on purpose (Andesite-MXU
Specification, section 9), and the spread between the two model figures is
therefore not register skew. Where the core's
clock tree tool takes the pin's insertion delay from the models, it must be
given the mean instead.

The block samples and drives its ports at the rising edge of clk only, and
its constraints give clk a 50% duty cycle.

4.2 L2 crossing
---------------

``clk`` is the L2 pipeline clock of 1.8 GHz (555.5 ps) divided by two, and
the L2 ports are timed synchronously on clk at the block boundary
(Andesite-MXU Specification, section 5.1). A transfer on an L2 port takes
place at a rising edge of clk, which is every second rising edge of the L2
clock. The core must meet the rules below. Together they give each L2 path
the whole clk period of 1111 ps, of which 555 ps lie outside the block.

1. clk is made from the L2 clock by a divider that switches on the L2
   clock's rising edge. The core's constraints declare it as a clock
   generated from the L2 clock and divided by two, so that the timer relates
   the two clocks.
2. The clk edge at the block's registers (pin arrival plus the mean
   insertion of section 4.1) coincides with the L2 clock edge at the L2
   registers that face the block. Any skew between them is taken from the L2
   side's 555 ps.
3. The L2 registers that face the block launch and capture only at the L2
   edges that coincide with rising edges of clk. They are clocked by clk, or
   by the L2 clock with an enable from the divider that makes clk, so that
   the enable cannot slip against clk.
4. With the enable, the core's constraints carry a setup multicycle of two
   L2 cycles and a hold multicycle of one on these paths in both directions,
   counted on the L2 clock's side. Without them the timer checks the paths
   over one L2 cycle.
5. The divider keeps its phase while the compute domain is out of reset. A
   change of phase would move the L2 side's transfer edges against the
   block's.

4.3 Configuration clock
-----------------------

``cfg_clk`` runs at 200 MHz, asynchronous to clk, and clocks the register
port and scan chain 15. The core clocks the register port's requester with
it and balances the cfg_clk pin against that requester on the mean arrival
of section 4.1 (116.1 ps at SS in run r15). cfg_clk needs no relation to clk
or to the L2 clock. cfg_clk may stop while no register access is in flight
(reg_req and reg_ack low), outside a reset.

4.4 Port timing
---------------

The timing models refer each port figure to the clock edge at the block's
clock pin. The table gives the worst figure of each interface at 4 fF
outside, from the port timing comparison of run r15 (estimates). Setup is
the time before the edge, hold the time after it, and clock to output the
time after it at which the output is valid. The L2 inputs are
l2_fill_valid, l2_fill_data and l2_store_ready, and the L2 outputs
l2_fill_ready, l2_store_valid and l2_store_data.

============================================ ======== ========== ==========
Ports and figure                             Clock    SS (ps)    FF (ps)
============================================ ======== ========== ==========
op_valid, op_data setup                      clk      259.4      117.2
op_valid, op_data hold                       clk      222.3      152.3
L2 inputs setup                              clk      158.8      61.9
L2 inputs hold                               clk      225.5      153.6
op_ready, cpl_valid, cpl_tag clock to output clk      653.2      392.3
L2 outputs clock to output                   clk      491.4      286.8
reg_req, reg_we, reg_addr, reg_wdata setup   cfg_clk  121.1      57.9
reg_req, reg_we, reg_addr, reg_wdata hold    cfg_clk  73.5       51.1
reg_ack, reg_rdata clock to output           cfg_clk  320.7      169.7
============================================ ======== ========== ==========

The hold figures are large because the edge at the pin lies the block's
insertion delay ahead of its registers. They are met when the core's
launching registers are balanced as section 4.1 requires.

5 Register port
===============

The register port is a four-phase request and acknowledge on cfg_clk
(Andesite-MXU Interface Specification, section 6.1). The requester holds
reg_we, reg_addr and reg_wdata with reg_req until it sees reg_ack high. The
block copies these fields at the edge that takes the request and reads the
copy in the clk domain. Each level crosses into the other domain through a
two-flop synchronizer, and the flop that acts on it is the third that the
level reaches (Andesite-MXU Specification, section 5.2). The table gives the
edge at which each step of one access takes place.

========================================== ====================================
Step                                       Edge
========================================== ====================================
Request taken, its fields held             first cfg_clk edge with reg_req
                                           high, reg_ack low and the previous
                                           acknowledge gone from its
                                           synchronizer
Register written, or read data held        third clk edge that samples the
                                           request level high
reg_ack rises with reg_rdata valid         third cfg_clk edge that samples the
                                           acknowledge level high
Request level falls                        the same edge as reg_ack rises
Acknowledge level falls                    third clk edge that samples the
                                           request level low
reg_ack falls                              third cfg_clk edge that samples the
                                           acknowledge level low, once reg_req
                                           is low
Next request taken                         first cfg_clk edge after reg_ack has
                                           fallen at which reg_req is high
========================================== ====================================

At 200 MHz and 0.9 GHz three clk edges take less than one cfg_clk period.
reg_ack then rises at the third cfg_clk edge after the request is taken, or
at the fourth when a synchronizer resolves late. For a requester that changes
reg_req one edge after it sees reg_ack change, one access takes 8 cfg_clk
cycles (40 ns) from request to request. These counts follow from the
synchronizer depth and have not been measured by a run.

6 Resets
========

6.1 Reset pins
--------------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each passes a
two-flop synchronizer in its own domain. A domain is in reset from the third
edge of its clock that samples its pin low to the second edge that samples
it high (Andesite-MXU Interface Specification, section 7.1). The core must
meet the requirements in the table, which the specification derives from the
handshake that a reset must clear (Andesite-MXU Specification, section 5.3).

================================ =============================================
Item                             Requirement
================================ =============================================
Length of each reset             at least 16 clk cycles and 8 cfg_clk cycles,
                                 which is 40 ns at the nominal clocks
Clocks                           both running for the whole reset
Order                            any, and the two resets may overlap
Power-up                         both resets asserted, then released in any
                                 order
================================ =============================================

The engine is idle once both resets have ended. The pins reach only the first
stage of their synchronizers. The models carry a setup arc from each pin to
its clock, which the core may time or leave out as an asynchronous input.

6.2 Compute reset and the L2 side
---------------------------------

A compute reset discards the accepted ops and the buffered fill and store
beats without completion (Andesite-MXU Interface Specification, section 7.2).
The L2 ports carry no tag, and the L2 side pairs beats with ops by order
alone. The L2 side must therefore be reset together with the compute domain,
or be idle when rst_n falls. Idle means that every op issued to the block has
completed, no fill beat has been sent ahead of its LOAD, and no op is issued
from the fall of rst_n until the reset ends. Otherwise the beat streams stay
shifted against the ops until both sides are reset again.

The core's issue stage must drop its count of outstanding block ops with
rst_n, because a discarded op returns no completion. A discarded op also
leaves its destination undefined, so software must clear a tile with ZERO
before it issues the accumulation again. A register request that waits, or
arrives, during a compute reset completes after it with the reset values.

6.3 Configuration reset
-----------------------

A configuration reset returns the register port to idle with reg_ack low. A
write in flight is performed whole or not at all, and a read in flight is
dropped (Andesite-MXU Interface Specification, section 7.3). The requester
should be reset with cfg_rst_n. A request that is still held high after the
reset ends is taken as a new request.

7 Scan
======

In functional mode scan_en must be held at 0. With scan_en at 1 each scan
flop takes its SI input, the clock gates are open, and both clocks must run
at 100 MHz (Andesite-MXU Interface Specification, section 9). The core's test
clock control must deliver that frequency at both clock pins in shift. No
chain crosses a clock domain, so the two clocks need no phase relation in
shift.

Chains 0 to 14 hold the 7,013 clk flops, 467 or 468 each, and chain 15 holds
the 83 cfg_clk flops (run r15). A full load takes 468 shift cycles, or 4.7 us
at 100 MHz. Data is inverted at each flop, and the scan chain view states for
each chain whether scan_out carries its scan_in data inverted or not. In shift
the scan ports have 4 ns of the 10 ns period outside the block each way
(Andesite-MXU Specification, section 5.4).

scan_en reaches the SE pins through a tree that is not balanced with the
clocks, so the tester must hold it steady around each change of mode
(Andesite-MXU Interface Specification, section 9.1), 3.5 ns before a
capture edge and 0.5 ns after a shift edge. The capture edge must
therefore follow the last shift edge by at least 4.0 ns, which one shift
period allows, and a capture edge one functional period (1111 ps) after the
last shift edge is not supported. The same holds for the return to shift.
On the final layout of run r15 (``make check-scan-enable``) the block
itself needs at most 334.8 ps of stability before a capture edge and
132.9 ps after a launch edge, both at SS, and no SE pin is over the
320 ps slew limit (worst 149.9 ps at SS), so the stated times hold with
margin.

8 Hand-off views
================

8.1 Files
---------

``make views`` builds the hand-off views from the final layout into
``build/mxu/views/``. The text views and the timing models are to be
committed under ``views/`` from the released layout, and sign-off compares
each committed view with the one rebuilt from the checkout. The first line
of each text view names the file, the view version and the commit it was
built from. The committed views and the figures below come from the
layout of run r15, which is not signed off (the README's status lists
what is open). The table lists the files.

==================================== ========= ============================================
File                                 Committed Contents
==================================== ========= ============================================
mxu.gds                              no        final layout, with the standard cells as
                                               instances of the kit's cells and each bank
                                               as an empty cell
mxu.lef                              yes       abstract with the outline, the signal pins,
                                               the VDD and VSS straps as pins on M7, and M1
                                               to M7 obstructed over the outline
mxu_slow.lib                         yes       timing model at SS (0.63 V, 100 C),
                                               functional mode
mxu_fast.lib                         yes       timing model at FF (0.77 V, 0 C), functional
                                               mode
mxu.v                                no        netlist of the final layout with its scan
                                               chains, without fill, tap and decap cells
mxu_physical.v                       no        netlist with every cell and the supply
                                               connections
mxu_slow.spef, mxu_fast.spef         no        parasitics of the final layout with coupling
                                               capacitance, the same in both files because
                                               the kit has one set of extraction rules
mxu_func.sdc, mxu_shift.sdc          yes       the block's constraints in each mode as
                                               sign-off reads them, for timing the block
                                               flat with its netlist and parasitics
mxu_scan_chains.txt                  yes       each chain with its ports, clock, length and
                                               polarity, then its flops in shift order
mxu_port_timing.csv                  yes       each figure of both models against the flat
                                               timing of the block
mxu_slow_flat.csv, mxu_fast_flat.csv no        flat port timing of the block that the
                                               comparison reads
rebuilt.txt                          no        result of the comparison of the committed
                                               views with the rebuilt ones
==================================== ========= ============================================

8.2 Timing models
-----------------

The models carry the block's 5% OCV and the bank's 10% derate folded into
each delay arc, the early factor into minimum delays and the late factor into
maximum delays. The core must therefore set its derates to 1.0 on each
``mxu`` instance, for delays and for checks. A second derate would take about
30 ps more of setup at SS (run r08).

An output's delay and transition are tables on the total load, which a timer
reads at the core's load plus the pin's own capacitance. That capacitance
stands for the block's wire to the pin (at most 2.70 fF, on l2_store_data at
SS in run r15). The models have no driving cell at the inputs, because the
core times its own driver. Setup, hold and insertion delay are single values
for an ideal edge at the pin. Sign-off times the block with a
BUFx4_ASAP7_75t_L driving each input and 4 fF on each output.

The port timing comparison checks each model figure against the flat timing
of the block at 4 fF outside, and passes within 2 ps or 1%. In run r15 all
4,068 figures pass, and the largest difference is 1.4 ps (clock to output of
l2_store_data[109] at SS).

8.3 What the views leave out
----------------------------

The views hold no data of the following kinds.

* A typical corner. Only SS and FF are modelled. The power and IR figures at
  TT come from sign-off (section 3.3).
* Bank timing beyond the typical corner. The bank has a typical-only Liberty
  view, timed with a 10% derate each way at both corners, so each timing
  figure of the models is an estimate (Andesite-MXU Specification,
  section 6).
* Bank layout. The kit has no layout of fakeram7_64x256, so the GDS holds
  each bank as an empty cell. Chip DRC and LVS must take the bank from its
  LEF, as the block's sign-off did.
* Noise. The models have no noise tables, and the block's sign-off makes no
  crosstalk analysis. The SPEF carries coupling capacitance for the core's
  analysis.
* Electromigration. Sign-off does not judge current density in the block.
* Power. The models hold no leakage or internal power. The core's power
  budget takes the sign-off figure of section 3.3.
* Antenna data. The LEF has no antenna attributes, because the kit gives no
  antenna rules, and sign-off's antenna check has nothing to judge.
* Pin limits. The models carry no max_transition or max_capacitance on
  their pins.
* Scan timing. The models are written in functional mode with scan_en at 0,
  so scan_en has no arc in them. Shift timing is in the shift constraints
  and in section 7.
