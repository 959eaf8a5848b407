.. =============================================================================
.. r12_tree.rst  Closure run: clock tree without the builder's insertion delay
.. =============================================================================

=================================================
Run r12: Clock Tree Without the Insertion Delay
=================================================

1 Run
=====

Run r12 is ``make signoff`` in the clean checkout of run r11, started
again with the files of ba7be7d. Synthesis, scan swap, floorplan, grid
and placement have the same inputs as in r11, so their stamps held and
the placement is r11's (and r10's). The clock tree, the global route and
every stage after them were redone. The tree stage, global route and
the stages after the route ran on 8 threads, the detailed route on 14.
Every timing figure rests on the bank's typical-only Liberty view, so each
slack is an estimate.

The changes against r11 are these.

* The tree is built with ``-no_insertion_delay`` and the ungated
  registers are balanced on their leaf nets (section 2).
* The detailed route runs on 14 threads and stops at pass 30.
* The ECO stage routes the touched nets with every other wire held
  (``eco_route``), with the full route as its fallback, and treats nets
  in the route stage's markers as touched.

2 Clock tree
============

In r11 the tree builder treated each clock gate's CLK pin as a sink and
put 24 delay buffers above gates for the gated branch below. Three of them
stacked above five cloned array gates clocked 77 registers later than
310 ps, and the skew over the 7,052 ``clk`` registers was 49.6 ps at SS
(run r11, section 5). Built without the builder's insertion delay, the
gated branches lie within 27.3 ps, and the 270 ungated registers (row
path, scheduler, reset synchronizers, spare flops) come about 75 ps early.
The gate balance now also groups ungated registers by the leaf net that
clocks them, and puts delay buffers (BUFx4, one for each 25 ps) between
that net and their clock pins. The tolerance before a group gets buffers
is 10 ps (15 ps before). The delay chains keep the default routing rule.

The figures are the tree stage's own report on placement wires.

================================ ================ ================
Figure                           r11 tree         r12 tree
================================ ================ ================
clk skew at SS                   49.6 ps          31.7 ps
clk skew at FF                   not recorded     20.1 ps
clk mean arrival at SS           not recorded     295.6 ps
clk arrivals at SS               272.9 to 322.5   278.7 to 310.3
Builder's delay buffers          24               0
Balance delay buffers            1                277 (92 leaf nets, 1 gate)
Nets on the trunk rule           111              165
Hold buffers at the tree         822              848
Setup WNS at SS after repair     +5.4 ps          +10.4 ps
Hold WNS at FF after repair      +0.1 ps          -0.1 ps (TNS -0.1 ps)
Cells without taps               56,292           56,581
================================ ================ ================

The 277 balance buffers are three for nearly every leaf net that clocks
ungated registers, about three registers a net. A chain shared by the
leaves of one region would take fewer; that was not tried.

::

  median of 297 gate groups 290.9 ps at the slow corner
  net:clknet_leaf_131_clk                       220.8 ps, 3 delay buffers
  u_array/g_column\[1\].u_gate_dot/u_icg        277.0 ps, 1 delay buffers
  clk     slow  mean arrival  295.6 ps, earliest  278.7 ps, latest  310.3 ps, skew  31.7 ps, 7052 registers
  clk     fast  mean arrival  183.7 ps, earliest  173.8 ps, latest  193.9 ps, skew  20.1 ps, 7052 registers

3 Global route
==============

The global route had no overflow and no legalization failure; the
second, wider legalization try of r11 was not needed. Repair added 129
slew buffers and 5 hold buffers, the 6 ps guard on input-port paths
found 118 endpoints and added 105 hold buffers (71 in r11), and the three
electrical rounds found 18, 4 and 8 misses at their starts and left none.

::

  global route, before repair: slow  setup WNS    -39.0 ps TNS     -707.4 ps, hold WNS     10.1 ps TNS        0.0 ps
  global route, before repair: fast  setup WNS    222.8 ps TNS        0.0 ps, hold WNS     -3.8 ps TNS      -21.4 ps
  global route, after repair:  slow  setup WNS      1.6 ps TNS        0.0 ps, hold WNS     19.8 ps TNS        0.0 ps
  global route, after repair:  fast  setup WNS    243.6 ps TNS        0.0 ps, hold WNS      0.1 ps TNS        0.0 ps
  global route, after repair:  0 slew and capacitance misses

Before repair, setup at SS read -39.0 ps against r11's -61.9 ps, and
after it +1.6 ps against +0.5 ps. The stage took 1,132 s.

4 Detailed route
================

The detailed route ran on 14 threads with the machine otherwise idle.
Its first four passes took about 70% of the wall time of r11's
first try on 14 threads, with about the same markers, so the slower
passes of r11 seem to have come from the load that shared the machine
with them; this was not measured further.

============ ========== ========== ========== ========== ======= =======
Pass         0          1          2          3          4       5
============ ========== ========== ========== ========== ======= =======
r11 markers  38,416     11,382     10,024     2,525      1,313   831
r12 markers  38,124     11,060     9,757      2,259      1,177   886
r12 wall     29.5 min   43.1 min   38.5 min   33.2 min   17.6    12.5
r12 CPU      6.0 h      8.9 h      7.9 h      5.2 h      1.8 h   0.7 h
============ ========== ========== ========== ========== ======= =======

The later passes ran on one to four threads, in the place where the
routes of r10 and r11 ended.

============ ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Pass         6      7      8      9      10     11     12     13     14     15     16     17
============ ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
r11 markers  674    496    368    226    97     48     18     13     13     13     3      3
r12 markers  730    672    650    571    376    172    134    48     10     8      8      11
r12 wall     10.4   11.5   15.4   16.6   18.5   14.5   17.5   13.1   7.1    1.4    1.1    8.8
============ ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

Pass 18 left 11 markers and pass 19 (11 minutes) left 1, which stayed
through pass 30, each of those passes under a minute. The route stopped
at pass 30 as the stage sets it, after 5 hours 25 minutes (36.8 CPU
hours, 26.6 GB peak), and the stage took 19,886 s with fill and
extraction. The marker is metal spacing on M3 between a repair net and
bank 3's obstruction, at the bank's north edge:

::

  violation type: Metal Spacing
          srcs: inst:u_bank3/u_ram net:net5652
          bbox = (126.9360, 96.4800) - (126.9540, 96.4930) on Layer M3

The stage kept the database and its SPEF and failed, as written.

All 376 markers after pass 10 but 23 lie in two 10 um squares, x = 120
to 140 um and y = 100 to 110 um (229 and 124 markers): end-of-line
keep-out (192), metal spacing (58), short (50), end-of-line spacing
(49) and cut spacing (19), on M2 (130), M4 (120) and M3 (83). They name
logic nets of ``u_opreg`` (655 times), the gated clock nets of its
registers (36) and its scan enable branch (16). The square x = 130 to
140 um, y = 100 to 110 um holds 77.3% cell area and 3,334 pins on the
global-route database of r12, against 78.6% and 3,337 pins in r11, and
no other square of the block passes 67% or 2,900 pins. The density is
the same as in r11, and the route still needs many more passes there, so
this place decides the route's length whatever the tree does.

The cells of that square drive the register file's read ports and write
multiplexers: of its 442 logic cells, the fan-out cones end on register
D pins (212), the store unit's data registers (154 and 154), the array
columns' B registers (150) and the array's A registers (125). In the
global placement of r11 the square below it, whose rows end at bank 3's
north edge (y = 96.48 um), was packed to 91% of its free area, and
legalization pushed its cells north into this square.

Three placements with a partial blockage over the corner during global
placement were tried in a work tree of their own; none is committed.

================================================ ==============================================
Blockage                                         Result
================================================ ==============================================
x 123.4 to 156.6, y 96.5 to 112 um, 45%, kept    placement check failed on cells inside it
                                                 (DPL-0033)
x 118 to 150, y 96.5 to 114 um, 40%, removed     first legalization failed on four flops of
after global placement                           array column 7 (DPL-0036)
x 123.4 to 150, y 96.5 to 112 um, 45%, removed   densest square 61.0% and 747 pins at placement
after global placement                           (the square above, 69.0% and 3,177 pins in
                                                 r11, under 57%); setup +1.8 ps at SS; tree
                                                 +5.0 ps; global route stopped with 71 slew and
                                                 capacitance misses after the three electrical
                                                 rounds (17, 89 and 19 at their starts), on
                                                 register file read nets and one array B input
================================================ ==============================================

The third screen spreads the square, but its read nets then need more
repair than the electrical rounds give, so it is not yet a fix. Spreading
the square with repair that converges, or a region edge that keeps
clear of bank 3, is the next fix for routing time.

5 Routed layout
===============

The route stage's report on its own extraction reads as follows.

::

  detailed route, extracted:   slow  setup WNS     37.4 ps TNS        0.0 ps, hold WNS     11.7 ps TNS        0.0 ps
  detailed route, extracted:   fast  setup WNS    268.0 ps TNS        0.0 ps, hold WNS     -0.2 ps TNS       -0.2 ps
  clk     slow  mean arrival  287.9 ps, earliest  267.5 ps, latest  300.0 ps, skew  32.6 ps, 7052 registers
  clk     fast  mean arrival  182.1 ps, earliest  168.9 ps, latest  191.1 ps, skew  22.1 ps, 7052 registers
  largest clock slew at a register 29.9 ps (slow corner, u_array/g_column[7].b_q[4]$_DFF_P_/CLK)
  cells 56836 without taps, 7913.0 um2, 1739 on clock nets, 955 hold buffers, SLVT 0.1%

These figures are not sound for the delay chains of the tree. The tree
stage named the balance's buffers and nets from one prefix, and
insert_buffer numbers both from one counter, so 260 of the 277 delay nets
carry the name of another delay buffer. Reading the SPEF, the timer took
those nets' nodes for that buffer's pins and dropped them (STA-1652, over
1,000 warnings), so the chains' wires are not in the skew or in the
timing of the ungated registers, and a netlist of this layout would hold
a net and an instance of one name, which is not legal Verilog. The tree
stage now gives the nets a prefix of their own (0381c6a); on r11's
placement that tree is otherwise the same (31.7 ps at SS, 847 hold
buffers) with no such collision. This layout is therefore a trial of the
stages after the route, and the next build starts again from the tree.

6 ECO stage on the r12 layout
=============================

The ECO stage (files of 2194369) was run on the routed r12 layout as a
trial of ``eco_route`` on the block, on 8 threads. It read the route's
SPEF before the SDC (the delay-chain parasitics were dropped as in
section 5) and found hold at FF at -0.2 ps, one path under zero, which the
flavour swaps did not mend, and the route stage's marker net
``net5652``. Repair with 2 ps of hold margin added 2 slew buffers and 5
hold buffers (7 cells added or resized) and touched 15 nets, the marker
net among them, in 207 s to the incremental global route.

::

  eco: routed, extracted: fast  setup WNS    271.8 ps TNS        0.0 ps, hold WNS     -0.2 ps TNS       -0.2 ps
  eco: 1 signal nets in the route stage's DRC markers: net5652
  eco: repair added or resized 7 cells
  eco: repair touched 15 nets
  eco_route: 15 nets to route, 0 supply nets left out, 57709 held
  eco_route: round 1, scratch session done at 697 s
  eco_route: detailed route left 0 DRC markers
  eco_route: held wires in the scratch session: 57709 nets, 0 differ
  eco_route: wires of 15 nets copied at 698 s
  eco_route: round 1, check of the block: 11 markers on changed nets, 1069 on others

The first round of ``eco_route`` took 15.3 minutes: 11.5 minutes for the
DEF, the held shapes and the scratch session (3,065,257 obstructions; its
detailed route took 8.3 minutes, 25.6 GB peak, 299 markers after the
first pass, 5 after the second, 0 after the third) and 3.7 minutes for the
check of the block. No held wire changed. The check of the block then
found 11 markers that name only one changed net, ``u_store/net11701``
(end-of-line keep-out, end-of-line spacing and metal spacing on M2 at
y = 139.66 to 139.68 um, at x = 124.5, 126.5 and 137.3 um), and 1,069
markers that name no changed net (end-of-line keep-out on M2 and M3 most
of them), where the route stage's router reported 1. A marker that names
only changed nets releases no held net, so the next round routes the
same nets again. Whether those markers stand in the layout or come from
the check's DEF copy was not found; the comparison of copied wires with
the scratch session's runs only after the rounds.

The second round repeated the first exactly (scratch session 14.8
minutes, the same 11 and 1,069 markers). The stage was stopped by hand
before its third round, since that would repeat them too and the stage
would then route the whole block again, which does not fit the working
session. The r12 layout therefore has no ECO result.
