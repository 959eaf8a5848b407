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
the detailed route, which ran on 14. Every timing figure rests on the
bank's typical-only Liberty view, so each slack is an estimate.

The wall time of each stage is given in the following table. The clean
checkout's CI run shared the machine during placement.

================ ============ ===========================================
Stage            Wall time    Note
================ ============ ===========================================
Synthesis        186 s
Scan swap        26 s
Floorplan, grid  5 s
Placement        1,376 s      with the CI run beside it
Clock tree       613 s
Global route     981 s        first try, stopped by DPL-0036
Global route     1,732 s      second try
================ ============ ===========================================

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

The first pass of r10 took 3.5 CPU hours, and the whole route of r10 22.9,
so on this machine the route's CPU time grows with the thread count faster
than its wall time falls. The later passes, with a few hundred markers
each, ran mostly on one thread for about 13 minutes each.

============ ======= ======= ======= ======= ======= ======= =======
Pass         4       5       6       7       8       9       10
============ ======= ======= ======= ======= ======= ======= =======
r10 markers  1,379   997     775     565     463     228     53
r11 markers  1,313   831     674     496     368     226     97
r11 wall     18 min  12 min  10 min  9 min   13 min  14 min  14 min
============ ======= ======= ======= ======= ======= ======= =======

The run was stopped in pass 11 with 97 markers left, after 5 hours 5
minutes of detailed routing, so r11 has no routed layout and nothing after
the detailed route was built. Its global-route database (setup +0.5 ps at
SS, hold +0.2 ps at FF, 0 overflow, 0 slew misses) stands for the next
detailed route. Because r10 routed the same placement and tree to 0
markers in 3.8 hours on 8 threads, 8 threads is the better setting for
it; the stage's count was left at 14 so that this record matches the
files that ran.

4 Open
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
