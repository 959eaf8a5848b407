.. =============================================================================
.. r13_eco.rst  Closure run: tree rebuilt, route, incremental ECO
.. =============================================================================

===================================================
Run r13: Rebuilt Tree, Detailed Route and ECO Stage
===================================================

1 Run
=====

Run r13 is ``make signoff`` in the checkout of run r12, started with the
files of 83d6e69 and brought to 16d4f4f before the route stage and to
6a44e02 before the ECO stage. Synthesis, scan swap, floorplan, grid and
placement have the same inputs as in r11 and r12, so their stamps held and
the placement is r11's. The clock tree stage was redone because its delay
nets are now named apart from the delay buffers (0381c6a). The tree stage
and global route ran on 8 threads, the detailed route on 14. Every timing
figure rests on the bank's typical-only Liberty view, so each slack is an
estimate.

2 Tree, global route and detailed route
=======================================

The tree, the global route and the detailed route repeated r12's figures
exactly, apart from the delay nets' names. The global route reported the
following.

::

  grt: global route, after repair: slow  setup WNS      1.6 ps TNS        0.0 ps, hold WNS     19.8 ps TNS        0.0 ps
  grt: global route, after repair: fast  setup WNS    243.6 ps TNS        0.0 ps, hold WNS      0.1 ps TNS        0.0 ps

The detailed route's passes left the same marker counts as r12's, from
38,124 after pass 0 to 1 from pass 19 to 30, on the same M3 spacing
against bank 3's north edge.

::

  violation type: Metal Spacing
        srcs: inst:u_bank3/u_ram net:net5652
        bbox = (126.9360, 96.4800) - (126.9540, 96.4930) on Layer M3

It took 21,879 s (6.1 hours) and 27.7 GB, against 19,886 s in r12. The
screen of section 3 ran beside it on 4 threads from pass 4 on. With the
delay nets' parasitics read, the route stage's own extraction gave the
following figures.

================================ ================ ================
Figure                           r12 route        r13 route
================================ ================ ================
Setup WNS at SS                  +37.4 ps         +35.3 ps
Hold WNS at SS                   not recorded     +11.7 ps
Hold WNS at FF                   -0.2 ps          +0.1 ps
clk skew at SS                   32.6 ps          33.0 ps
clk skew at FF                   22.1 ps          21.7 ps
clk mean arrival at SS           not recorded     288.0 ps
Largest clock slew at a register not recorded     36.7 ps
Hold buffers                     955              955
Cells without taps               56,836           56,836
================================ ================ ================

The r12 figures are unsound, because the SPEF reader dropped the
parasitics of 260 delay nets (r12 record, section 5).

3 Global route layer screen
===========================

The tail of the detailed route (passes 4 to 19 of r12, about 2.7 hours)
runs on a few threads in the register file square above bank 3, and the
global route keeps M2 to M4 at about 50% use while M7 carries 9%. The
stock settings of other kits take more capacity off the pin layer and
less off the upper layers. One screen, outside the flow, reran the global
route stage on r13's tree with a layer adjustment of 0.55 on M2, 0.35 on
M3, 0.25 on M4 and 0.10 on M5 to M7, in place of 0.25 on every layer, and
then the router's first pass and half of its second on 4 threads while
r13's route went on. The second pass was stopped to free memory for the
ECO stage.

The table compares the two global routes and the router's first passes.

================================ ================ ================
Figure                           0.25 on M2 to M7 screen
================================ ================ ================
M2 demand, global route          239,981          148,328
M5, M6, M7 use                   30.5, 30.1, 9.3% 33.7, 34.2, 12.5%
Wire length, global route        769,153 um       784,504 um
Setup WNS at SS, before repair   -39.0 ps         -71.4 ps
Setup WNS at SS, after repair    +1.6 ps          +5.4 ps
Hold WNS at FF, after repair     +0.1 ps          +0.2 ps
Slew buffers, first repair       129              191
Port guard hold buffers          105              227
Electrical rounds                3                1
Markers after pass 0             38,124           27,741
Markers at 40% of pass 1         31,159           21,945
================================ ================ ================

The screen routed with 0 overflow and no slew miss, and its first pass
left 27% fewer markers at 5% less CPU time. It was not routed to the end,
so its effect on the tail is not known, and it costs about 190 cells.

4 ECO stage
===========

The ECO stage read the route stage's SPEF, took the route stage's one
marker net (``net5652``) as touched, and repaired slew with its 10%
margin and hold with its 2 ps margin. It added 7 cells (2 slew buffers
and 5 hold buffers) and touched 15 nets, which ``eco_route`` routed in
one round with every other wire held.

::

  eco_route: round 1, check of the block: 11 markers on changed nets only, left to sign-off, see build/mxu/eco/reports/route/check_only_markers.txt
  eco_route: round 1, check of the block: 0 markers on changed nets, 1069 on others
  eco_route: held wires in the block: 57709 nets, 0 differ
  eco_route: new wires in the block: 15 nets, 0 differ
  eco_route: done at 1050 s, 5.94 GB peak

The 11 markers are the ones that stopped r12's trial, on
``u_store/net11701``, and each was found on the scratch session's DEF too
(ECO runbook, section 3.1). The table compares the stage with r08's,
which routed the whole block again.

================================ ================ ================
Figure                           r08 ECO          r13 ECO
================================ ================ ================
Cells added or resized           1,615            7
Nets routed                      every net        15
Wall time, 8 threads             7,591 s          1,467 s
Largest process                  27.9 GB          41.4 GB
Setup WNS at SS, extracted       +0.5 ps          +35.3 ps
Hold WNS at FF, extracted        +3.3 ps          +2.1 ps
Slew and capacitance misses      not recorded     25 before, 0 after
Hold buffers                     7,805            960
Cells without taps               61,672           56,843
================================ ================ ================

Of the 1,467 s, ``eco_route`` took 1,050 s (scratch session 685 s,
25.7 GB), the repair and the incremental global route 233 s. GNU time
gives 41.4 GB as the largest resident set of the stage's processes, and
which of the check sessions reached it was not recorded. Skew over the
7,052 ``clk`` registers is 33.0 ps at SS and 21.7 ps at FF in the stage's
report, on its own extraction.

5 Not run
=========

The flavour swap stage, the final stage, the views, the register file
report and the sign-off run had not finished when this record was
written. Whether sign-off's routing check passes the 11 markers left to
it is therefore not yet known.
