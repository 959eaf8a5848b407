.. =============================================================================
.. r16_release.rst  Build from an empty folder with the clock fixes
.. =============================================================================

==========================================================
Run r16: Build from an Empty Folder with the Clock Fixes
==========================================================

1 Run
=====

Run r16 is ``make signoff`` from an empty build folder, started at 04:27 on
a clean checkout of 5bbf0e1, on 8 threads with the detailed route on 14.
During the detailed route the checkout was brought forward to 0f70a59,
whose only change to a stage's input is the swap stage's skew trim of
section 3. The stages up to the route have the same inputs in both
commits, so every stage runs with the files of 0f70a59. Every timing figure
rests on the bank's typical-only Liberty view, so each slack is an
estimate.

The wall time and the largest process of each stage that has ended are
given in the table below (``runtime.txt`` of each stage).

================ ============ ============ ==========
Stage            r14          r16          Largest
================ ============ ============ ==========
Synthesis        142 s        260 s        0.4 GB
Scan swap        21 s         38 s         0.8 GB
Floorplan, grid  4 s          6 s          0.2 GB
Placement        1,070 s      1,420 s      2.5 GB
Tree             458 s        589 s        1.6 GB
Global route     1,319 s      1,732 s      2.9 GB
================ ============ ============ ==========

The stages up to the global route took 24 to 83% longer than in r14,
because a sign-off run of the metal-only change and two trials of the swap
stage (section 3) ran beside them on about 4 threads.

2 Placement, tree and global route
==================================

The placement summary equals r14's line for line (setup +9.9 ps at SS,
hold -8.2 ps at FF before the tree, 54,202 cells), and the tree and global
route summaries equal those of run t15, which built the tree of ad76744 on
r14's placement (runs/r15_eco.rst, section 2). The global route read:

::

  global route, after repair:  slow  setup WNS      6.4 ps TNS        0.0 ps, hold WNS     18.7 ps TNS        0.0 ps
  global route, after repair:  fast  setup WNS    249.0 ps TNS        0.0 ps, hold WNS      0.4 ps TNS        0.0 ps
  global route, after repair:  0 slew and capacitance misses
  clk     slow  mean arrival  336.8 ps, earliest  312.4 ps, latest  354.9 ps, skew  42.5 ps, 7084 registers
  clk     fast  mean arrival  212.6 ps, earliest  197.1 ps, latest  224.8 ps, skew  27.7 ps, 7084 registers
  largest clock slew at a register 32.6 ps (slow corner, u_bank3/u_ram/clk)
  cells 56984 without taps, 7930.4 um2, 1781 on clock nets, 972 hold buffers, SLVT 0.1%

with 0 overflow and 784,728 um of wire. The skew of 42.5 ps on
global-route wires is over the 40 ps budget. In r14 the route took the
skew from 61.4 ps on global-route wires to 56.7 ps extracted, so r16 was
expected near the budget after the route, and the swap stage got a trim
for it (section 3).

3 Skew trim of the swap stage, trial t16
========================================

The swap stage of 0f70a59 trims a register skew over the 40 ps budget by
clock buffer flavour swaps, which change no wire. Each round takes the
registers within the excess of the earliest or the latest clock arrival
(late rising edge at SS, as ``make check-clock`` measures it), moves the
nearest buffer on each one's clock path that has a flavour left (slower
above early registers, faster above late ones), and takes the round back
if the skew does not fall.

Trial t16 ran the stage on r15's ECO database in a scratch checkout. Its
first version moved one driver a round and stopped at 44.9 ps after 19
swaps, because the early side held many array registers within a
picosecond of each other. The version of 0f70a59 reads:

::

  register skew before swaps: 60.2 ps at SS
  register skew: round 1, 281 cells, 60.2 to 44.9 ps
  register skew: round 2, 8 cells, 44.9 to 35.6 ps
  register skew swaps: 289 cells, skew 35.6 ps at SS
  after swaps: slow  setup WNS     32.9 ps TNS        0.0 ps, hold WNS      6.0 ps TNS        0.0 ps
  after swaps: fast  setup WNS    265.0 ps TNS        0.0 ps, hold WNS      1.0 ps TNS        0.0 ps

257 of the 289 swaps went to the R flavour. The stage took 273 s and
2.6 GB. ``make check-clock`` on the result read the same skew:

::

  clk      registers slow     7084   298.8   334.4   315.6    35.6
  clk      registers fast     7084   184.8   214.2   197.7    29.4
  PASS clock-tree: clk insertion 334.4 ps slow (limit 400), 214.2 fast, register skew 35.6/29.4 ps; ...

The largest clock slew stayed at 72.8 ps at SS (``spare_opreg_5_flop/CLK``,
whose driver the first round moved to SL, as the clock slew rule had in
r15). The trial's layout was not signed off, and r15 stays as it was built.

4 Detailed route
================

The table gives the markers after each pass of the detailed route against
r14's, and the wall time of each pass of r16.

====== ========= ========= ==========
Pass   r14       r16       r16 wall
====== ========= ========= ==========
0      27,699    28,057    41:43
1      6,757     6,863     56:15
2      5,724     5,932     49:13
3      1,250     1,318     31:27
4      479       620       18:43
5      244       300       12:36
6      105       209       12:42
7      95        108       12:04
8      87        87        10:36
9      25        56        14:47
10     9         14        9:53
11     9         14        6:14
12     0         0         23:17
====== ========= ========= ==========

The route ended with 0 markers after pass 12, as r14's did, in 4 h 59 min
of routing (the stage 18,600 s, 27.0 GB). Every pass took longer than in
r14, the first three while the landing checks ran beside them at the
lowest priority. From pass 6 on the router kept under two of its 14
threads busy (pass 8: 17:45 of CPU time in 10:36), because the few windows
left hold most of the work. On the stage's own extraction:

::

  route: detailed route, extracted: slow  setup WNS     19.3 ps TNS        0.0 ps, hold WNS     16.0 ps TNS        0.0 ps
  route: detailed route, extracted: fast  setup WNS    260.6 ps TNS        0.0 ps, hold WNS     -0.8 ps TNS       -0.8 ps
  clk     slow  mean arrival  291.2 ps, earliest  267.1 ps, latest  306.7 ps, skew  39.7 ps, 7084 registers
  clk     fast  mean arrival  184.5 ps, earliest  168.6 ps, latest  196.6 ps, skew  28.0 ps, 7084 registers
  largest clock slew at a register 29.8 ps (slow corner, u_bank3/u_ram/clk)
  cells 56984 without taps, 7930.4 um2, 1781 on clock nets, 972 hold buffers, SLVT 0.1%

The skew of the summary, 39.7 ps at SS, takes the mean of each register's
early and late arrival; r14's was 56.7 ps at the same point, and the
largest clock slew at a register fell from 80.8 to 29.8 ps, so the two
late spare flops are gone. Setup at SS is 14.4 ps lower than r14's
(+33.7 ps), and hold at FF misses by 0.8 ps on one path, which the ECO
stage repairs.


5 ECO and swap stages
=====================

On the route stage's SPEF the ECO stage swapped one cell and inserted one
hold buffer, and routed its 2 nets in one round of ``eco_route`` with every
other wire held:

::

  eco: repair added or resized 1 cells
  eco: repair touched 2 nets
  eco_route: round 1, check of the block: 0 markers on changed nets, 1005 on others
  eco_route: held wires in the block: 57864 nets, 0 differ
  eco_route: done at 780 s, 5.73 GB peak
  eco: after repair, extracted: slow  setup WNS     26.6 ps TNS        0.0 ps, hold WNS     15.8 ps TNS        0.0 ps
  eco: after repair, extracted: fast  setup WNS    265.5 ps TNS        0.0 ps, hold WNS      0.2 ps TNS        0.0 ps

The stage took 1,407 s (r15: 1,484 s). The 1,005 markers on other nets
are the block check's own (ECO runbook, section 3.1).

The swap stage then found the late-edge skew over the budget and trimmed
it in one round:

::

  register skew before swaps: 45.5 ps at SS
  register skew: round 1, 70 cells, 45.5 to 35.5 ps
  register skew swaps: 70 cells, skew 35.5 ps at SS
  after swaps: slow  setup WNS     26.6 ps TNS        0.0 ps, hold WNS     15.8 ps TNS        0.0 ps
  after swaps: fast  setup WNS    265.5 ps TNS        0.0 ps, hold WNS      0.2 ps TNS        0.0 ps
  cells 56985 without taps, 7930.5 um2, 1781 on clock nets, 973 hold buffers, SLVT 0.2%

Of the 70 clock buffers (63 BUFx16f, 7 BUFx4), 56 went from L to SL above
the latest registers and 14 from L to R above the earliest. Setup and hold
did not move, and no setup, hold or clock slew swap was needed. The stage
took 296 s.

6 Final layout
==============

The final stage wrote the database, netlist and GDS; its own global route
of the layout left 0 overflow on M2 to M7 with 785,980 um of wire (367 s). ``make check-clock`` on the final
database, beside the views stage:

::

  clock    sinks     corner  count     min     max    mean    skew
  clk      registers slow     7084   292.9   328.4   315.0    35.5
  clk      registers fast     7084   183.2   210.8   198.7    27.6
  clk      banks     slow        4   236.9   256.6   245.5    19.7
  cfg_clk  registers slow       83    51.3   134.6   127.0    83.3
  PASS clock-tree: clk insertion 328.4 ps slow (limit 400), 210.8 fast, register skew 35.5/27.6 ps; ...

The skew over the ``clk`` registers meets the 40 ps budget at SS on a
layout that one ``make signoff`` built from an empty build folder, against
51.7 ps on r15. The largest slew in the tree is 72.2 ps at SS on the root
buffer's input (``clkbuf_0_clk/A``, driven by the clk pin's driver), and
29.8 ps at a register or bank clock pin.

Beside the views stage, the own checks that need no sign-off output ran on
the final layout:

=========================== ======= ===================================================
Check                       Result  Figures
=========================== ======= ===================================================
``make check-clock``        PASS    clk register skew 35.5 ps at SS, 27.6 ps at FF;
                                    insertion 328.4 ps at SS, 210.8 ps at FF
``make check-vt``           PASS    SLVT 0.17% of 56,985 cells (96 cells)
``make check-floorplan``    PASS    utilization 55.97%, opreg region 48.3%, 568 spares
``make check-scan-enable``  PASS    0 SE pins over 320 ps, worst 146.4 ps at SS; scan_en
                                    stable 338.3 ps before a capture edge and 131.3 ps
                                    after a shift edge at SS
=========================== ======= ===================================================

``make hold-buffers`` counted 973 hold buffers (135.8 per 1,000 flops,
70.9 um2, 0.89% of the cell area). 955 of them lie on paths from input
ports to flop D pins, 854 of them into registers behind the four parts of
the fill queue's gate ``u_fill/u_gate_spare``, and 18 on shift paths from
QN to SI between clock gates. No functional path
between registers needed one.

The register file report (``make regfile``) on r16's final layout:

::

  cells named under u_opreg             20261 cells     2771.8 um2
  region opreg, with buffers            21130 cells     2998.3 um2
  region opreg outline                                  5990.6 um2, 50.1% filled
  port                                       setup SS    hold SS   setup FF    hold FF
  read A (to the array's A register)            212.1       43.6      589.4       16.0
  read B (to the array's B registers)           257.8       27.5      529.2       12.6
  read store (to the store queue)               227.2       54.8      599.1       20.8
  write fill (from the fill queue)              669.5       44.5      851.1       11.9
  write move (from the row path)                208.4       95.9      571.0       42.6
  write enables (to the register gates)         338.8      250.3      707.2      125.8
  overflow, whole block (last pass)         0
  overflow markers in region opreg          0

The views stage wrote every view. Each of the 4,068 figures of the port
timing comparison passed, the largest difference 1.5 ps (clock to output
of ``l2_store_data[107]`` at SS), and the LEF abstract equals r15's but
for its header line.

7 Sign-off
==========

Before the sign-off of ``make signoff`` started, the hand-off views of r16
were committed (3324726) and the checkout brought to that commit, and the
copies for the rebuilt check were made again against them, so that the
rebuilt check compares r16's views with themselves and not with r15's.
That commit also brought the ``[frozen]`` table of 28b2b5a into the
block's sign-off configuration, with the final layout as its start. On
the block's own layout sign-off stopped that check with an error:

::

  ERROR frozen       0 of 1 items passed, 29 s
        error run: frozen.start is the final layout itself

so the run cannot read SIGNOFF PASS. Its other groups ran on:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 174 s
  PASS  electrical   13 of 13 items passed, 360 s
  PASS  slack        36 of 36 items passed, 370 s
  PASS  lvs          7 of 7 items passed, 432 s
  PASS  power        4 of 4 items passed, 966 s
  PASS  clocks       16 of 16 items passed, 1006 s
  PASS  routing      6 of 6 items passed, 1119 s

  PASS  mutants      2 of 2 items passed, 1428 s
  PASS  ir           2 of 2 items passed, 1463 s
  PASS  drc          3 of 3 items passed, 1472 s
  PASS  gatesim      22 of 22 items passed, 1540 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... cell_area_um2=7930.5 wire_length_um=6.7204e+05 power_mw=40.739 period_ns=1.111 setup_slack_ns=0.026503 hold_slack_ns=7.2e-05 ...
  SIGNOFF FAIL mxu (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults

with design, bench, coverage, size, structure, placement, grid, crossings,
macros, rtl, parasitics, corners, constrained, exceptions, sdc and goals
passing too. Every check of the layout passed, and the one failure is the
misplaced frozen table: setup +26.5 ps at SS, hold +0.072 ps at FF, power
40.74 mW, and the figures lie within 2% of r15's record. The own checks
that ``make signoff`` runs after it passed as far as this record goes:
check-floorplan, check-latency, check-reset-x, check-scan (16 chains,
30,360 bits, 0 wrong) and check-vt. The table now stands in a
configuration of its own for the metal-only change,
``signoff/mxu_eco.toml`` (run with ``-D layout=eco_metal``), and the
block's configuration has none.

8 Not run
=========

A sign-off run with the corrected configuration, its record in
``runs/signoff.csv``, and the release run have not been made.
