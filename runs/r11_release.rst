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
