.. =============================================================================
.. r11_release.rst  Closure run from an empty build folder
.. =============================================================================

======================================
Run r11: Closure from an Empty Build
======================================

1 Run
=====

Run r11 builds the block with ``make signoff`` in a clean checkout with an
empty build folder. It started with the files of efc970a and stopped in the
global-route stage (section 2). The stage was fixed in fa66de9, and the
same ``make signoff`` was started again in the same build folder. The
stages before global route have the same inputs in both commits, so their
stamps held and they were not redone. Synthesis, placement and the clock
tree reproduced runs r09 and r10 exactly (placement +9.9 ps setup at SS
and -8.2 ps hold at FF, tree +5.4 ps and +0.1 ps, 822 hold buffers), so
the placement and tree are those of r10. Every stage ran on 8 threads but
the first try of the detailed route, which ran on 14. Every timing figure rests on the
bank's typical-only Liberty view, so each slack is an estimate.

The wall time of each stage is given in the following table. The clean
checkout's CI run shared the machine during placement.

=============== ========= =====================================================
Stage           Wall time Note
=============== ========= =====================================================
Synthesis       186 s
Scan swap       26 s
Floorplan, grid 5 s
Placement       1,376 s   with the CI run beside it
Clock tree      613 s
Global route    981 s     first try, stopped by DPL-0036
Global route    1,732 s   second try
Detailed route  5.1 h     first try, 14 threads, stopped in pass 11
Detailed route  > 7.1 h   second try, 8 threads, files of 057e1b9, not finished
=============== ========= =====================================================

2 Global route
==============

The first try stopped at the first legalization after repair.

::

  [INFO DPL-0034] Detailed placement failed on the following 2 instances:
  [INFO DPL-0035]  wire11186
  [INFO DPL-0035]  wire11184
  [ERROR DPL-0036] Detailed placement failed.

Slew repair had put two BUFx6f wire buffers on a net that crosses
``u_bank3``, at 149.6, 81.0 um and 146.8, 76.1 um, over the bank. Outside
the regions the nearest free site lay beyond the placer's default reach of
500 sites. Each legalization of the stage now names such cells and tries
once more with a reach across the block, which still takes the nearest
free site.

::

  grt: not legalized: wire11186 BUFx6f_ASAP7_75t_L at 149.63 81.00 um in no region
  grt: not legalized: wire11184 BUFx6f_ASAP7_75t_L at 146.77 76.14 um in no region
  [INFO DPL-0005] Max displacement: +/- 37037 sites horizontally, +/- 1481 rows vertically.

The new hold guard of 6 ps on input-port paths (run r10, section 6) found
75 endpoints and added 71 hold buffers.

::

  grt: hold with the port guard: fast  setup WNS    238.6 ps TNS        0.0 ps, hold WNS     -5.6 ps TNS     -137.4 ps
  [INFO RSZ-0046] Found 75 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 71 hold buffers.

The electrical rounds after legalization found 20, 39 and 71 slew and
capacitance misses at their starts, each round's buffers moving cells that
the next round found, and the stage ended with none.

::

  global route, after repair:  slow  setup WNS      0.5 ps TNS        0.0 ps, hold WNS      9.3 ps TNS        0.0 ps
  global route, after repair:  fast  setup WNS    238.3 ps TNS        0.0 ps, hold WNS      0.2 ps TNS        0.0 ps
  global route, after repair:  0 slew and capacitance misses

Setup at SS is 4.1 ps below r10's +4.6 ps at the same stage. In r10 the
detailed route and extraction gained 31.6 ps of setup over the global-route
figure, so the route was started.

3 Detailed route
================

The detailed route ran on 14 threads. Its first passes left about as many
markers as the route of r10, which ran on 8, but took far more CPU time,
so that the wall time did not fall. The following table compares them.

============ ========== ========== ========== ========== ============================
Pass         0          1          2          3          Source
============ ========== ========== ========== ========== ============================
r10 markers  39,057     11,092     9,526      2,353      8 threads
r11 markers  38,416     11,382     10,024     2,525      14 threads
r11 wall     46.7 min   63.4 min   50.9 min   43.9 min
r11 CPU      9.6 h      13.3 h     10.6 h     7.2 h
============ ========== ========== ========== ========== ============================

The later passes, with a few hundred markers each, ran mostly on one
thread for about 13 minutes each.

============ ======= ======= ======= ======= ======= ======= =======
Pass         4       5       6       7       8       9       10
============ ======= ======= ======= ======= ======= ======= =======
r10 markers  1,379   997     775     565     463     228     53
r11 markers  1,313   831     674     496     368     226     97
r11 wall     18 min  12 min  10 min  9 min   13 min  14 min  14 min
============ ======= ======= ======= ======= ======= ======= =======

The run was stopped in pass 11 with 97 markers left, after 5 hours 5
minutes of detailed routing, so this try has no routed layout. Its
global-route database (setup +0.5 ps at SS, hold +0.2 ps at FF, 0
overflow, 0 slew misses) was kept for the second try.

4 Detailed route, second try
============================

The second try (files of 057e1b9) ran the detailed route again on the
kept global-route database, on 8 threads, as r10 did. In 057e1b9 the
global-route stage's file is back at the text of fa66de9, so its stamp
held and only the route was redone. The marker count of every pass so far
equals the first try's, so the router gives the same result on 8 and 14
threads here, and the two tries compare at equal work.

============ ========== ========== ========== ==========
Pass         0          1          2          3
============ ========== ========== ========== ==========
Markers      38,416     11,382     10,024     2,525
Wall         56.0 min   76.0 min   65.6 min   51.2 min
CPU          7.1 h      9.7 h      8.4 h      5.6 h
============ ========== ========== ========== ==========

On the same input, 8 threads took 20 to 30% more wall time than 14 and
25 to 30% less CPU time. The earlier reading of the first try, that 8
threads would be faster, compared r11's route on 14 threads with r10's on
8, and the two inputs differ. r10's first pass took 3.5 CPU hours, half
of r11's at the same count, although its global route differs from r11's
only by the 71 port hold buffers and the cells that r11's electrical
rounds moved. Which of them makes r11's route twice as costly was not
found. The stage's comment in 057e1b9 still carries the earlier reading,
and is left so that the routed database keeps its stamp.

The later passes ran as follows. From pass 4 on, the counts again equal
the first try's up to pass 10, whose 97 markers lie in the place of
section 6.

============ ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Pass         4      5      6      7      8      9      10     11     12     13     14     15
============ ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Markers      1,313  831    674    496    368    226    97     48     18     13     13     13
Wall (min)   21.7   13.2   11.2   10.6   14.5   13.8   11.1   15.7   6.4    2.4    1.2    1.1
============ ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

Passes 16 to 24 took 1 to 18 minutes each and brought the count to 3, 2
and then 1 marker, where it stayed from pass 21 to pass 32. The run was
in pass 32 after 7.1 hours of detailed routing when the working session
ended, so r11 has still no routed layout. The last marker is a metal
spacing violation on M3 between ``u_opreg/_08305_`` and VDD at x = 126.9,
y = 101.2 um, in the place of section 6.

::

  violation type: Metal Spacing
          srcs: net:u_opreg/_08305_ net:VDD
          bbox = (126.8970, 101.2330) - (126.9000, 101.2670) on Layer M3

In r10, the route of the same placement reached 0 markers in pass 16
after 3.8 hours.


5 Clock skew at the tree
========================

The tree of r11 (the same as r10's) clocks the 7,052 ``clk`` registers
between 272.9 and 322.5 ps at SS on placement wires, a skew of 49.6 ps
against the specification's budget of 40 ps. The arrivals were read per
register from the tree stage's database and grouped by the clock gate
above each register. Of the 7,052 registers, 6,975 lie between 272.9 and
309.9 ps. The 77 later ones sit behind five cloned gates of the array and
one leaf of spare flops.

=============================================== ========= ==================
Branch                                          Registers Arrival at SS
=============================================== ========= ==================
``u_array/g_column[1].u_gate_product`` clone 2  32        321.0 to 322.5 ps
``u_array/g_column[0].u_gate_product`` clone 2  16        318.7 to 319.0 ps
``u_array/g_column[1].u_gate_b`` clone 1        8         316.8 to 318.0 ps
spare flops on ``clkbuf_leaf_56_clk_regs``      3         315.0 to 315.8 ps
``u_array/u_gate_a`` clone 2                    15        310.0 to 312.6 ps
``u_array/g_column[7].u_gate_b`` clone 1        3         310.0 to 310.3 ps
=============================================== ========= ==================

The clock path of the latest register shows the cause. The tree builder
treats each gate's CLK pin as a sink and, to allow for the gated branch
below, puts delay buffers above gates (24 in this tree, CTS-0036). The
latest gate hangs below three of them and a leaf buffer, so its CLK pin
sees 230 ps where the gate of a typical array column sees 188 ps.

::

  delaybuf_16_clk/Y (BUFx16f_ASAP7_75t_L)     155.87
  delaybuf_15_clk/Y (BUFx16f_ASAP7_75t_L)     181.95
  clkbuf_leaf_0_clk/Y (BUFx8_ASAP7_75t_L)     207.97
  delaybuf_14_clk/Y (BUFx16f_ASAP7_75t_L)     229.64
  u_array/g_column[1].u_gate_product/u_icg_part2/GCLK (ICGx1_ASAP7_75t_L)  251.75
  ...
  u_array/g_column[1].product_q[1][10]$_DFF_P_/CLK                          297.26

(The path is the early arrival of the report; the skew figures use the
mean of early and late, as the check does.) The spare flops lie at the
south edge (y = 10.8 um) on a leaf whose input wire is 21.7 ps long, with
78.7 ps of slew at the leaf.

Six variants of the tree stage were tried on copies of the placement, in
a work tree of their own, and none is committed. The figures are taken
after the gate balance, before timing repair. In the last three, a branch
more than the given tolerance behind the median branch is moved to the
tree net in reach whose arrival puts it nearest the median, and one
more than 10 ps ahead (8 ps in the last two) gets delay buffers.

================================================= ========== =====================================================================
Tree stage variant                                Skew at SS Note
================================================= ========== =====================================================================
As committed                                      49.9 ps    272.6 to 322.5 ps
``-delay_buffer_derate 0`` or ``-balance_levels`` 49.9 ps    the same tree
``-no_insertion_delay``                           101.8 ps   gated branches 279.7 to 307.0 ps, ungated registers 205.2 to 227.8 ps
Same, ungated registers behind open gates         (38.7 ps)  6,814 registers only, see below
Moved at 15 ps behind, within 30 um               44.6 ps    22 moved, spare-flop leaf left at 315.8 ps
Moved at 12 ps behind, within 60 um               40.6 ps    40 moved, their new nets' load makes others late
Moved at 12 ps, within 30 um, undone if worse     49.3 ps    30 moved, 2 undone, spare-flop leaf at 320.1 ps
================================================= ========== =====================================================================

The builder's delay buffers cause the late tail. Without them the gated
branches lie within 27.3 ps, and only the ungated registers, which then
join the tree 75 ps early, are out of line. In the fourth variant the 270
ungated registers (109 in the row path, 69 in the scheduler, the reset
synchronizers and the spare flops) were put behind 22 clock gates whose
enable and test enable are tied high, one for each group of registers
within 36 um in a region, placed at their registers as the gate clones
are. Its figure is not valid. The timer gave the 238 registers behind the
open gates no ``clk`` arrival at all, so the skew of 38.7 ps counts only
the other 6,814, and the whole stage stopped at the bank taps on one of
them. Why the clock does not pass a gate whose enables are both tied was
not found. Moving branches after the tree gains little, because each move
changes the load of the net it joins.

The next tree therefore builds without the builder's insertion delay and
gives the ungated registers a branch of their own whose delay matches the
gated ones, for example by open gates whose enables the timer sees as
logic rather than tie cells, checked by the register count of the skew
report.

6 Open
======

The following remain open from this run.

* The ECO, final layout, views, sign-off and the records of the review's
  findings R-1, R-2 and R-8 on a final layout.
* Whether the input-port guard leaves the ECO nothing to add.
* The tail of the route in the east end of the register file region
  (run r10, section 3). All 97 markers after pass 10 of this run lie
  between x = 126.7 and 138.0 um and y = 99.1 and 104.2 um, inside the
  place where r10's last markers lay. They are end-of-line keep-out (36),
  metal spacing (19), recheck (16), short (11) and cut markers, 34 of
  them on M3 and the rest on M2 and M4 to M6.

  The cells of that place were counted on the global-route database, in
  the window x = 126 to 149 um, y = 98 to 107 um. It holds 31 BUFx16f
  clock buffers, the root and leaf buffers of the gated branches of clone
  6 of all twelve registers' gates (``u_opreg/g_register[*].u_gate/
  u_icg_part6``, 32 registers each), which the clone placement puts side
  by side because every register keeps the same bit columns there. Beside
  them lie 17 BUFx12f and BUFx16f repair buffers at RVT and the read
  multiplexers (193 AO22, 105 AO21x2, 97 AO221, 97 AND2). A branch of 32
  registers needs no BUFx16f. On a copy of the placement, the tree built
  with ``-root_buf BUFx12f_ASAP7_75t_L`` put 29 BUFx12f where the 31
  BUFx16f were, with a skew of 53.8 ps after the gate balance (49.9 ps as
  committed) and BUFx8 gave 74.8 ps, so the root size alone does not
  free the place. The branches of the twelve clone-6 gates need fewer
  buffers, or gates spread over a wider area, which was not tried.
