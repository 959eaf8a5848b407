.. =============================================================================
.. r17_release.rst  Build with the swap stage's clock-path fixes
.. =============================================================================

=======================================================
Run r17: Build with the Swap Stage's Clock-Path Fixes
=======================================================

1 Faults
========

Two faults in the flow and constraints were found after run r16. Neither
changes the RTL, and both touch inputs of the flow's stages, so r17 builds
the block again from an empty build folder.

The setup swaps of ``flow/flavour.tcl`` collected every cell on a path's
pins. OpenSTA gives those pins from the endpoint back through the launch
register into the launch clock's tree, so a clock buffer ahead of the
launch register was a candidate, and the R cells that the skew trim had
just made were taken first. The hold swaps skipped pins on clock nets, the
setup swaps did not. The swap stage printed the skew only before its setup,
hold and clock slew swaps. Runs r15 and r16 made no setup swap, so their
layouts were not affected.

The reasons given for the register port's crossing exceptions (both mode
SDCs, the ``[[crossing]]`` entries of the sign-off configuration and
section 5.2 of the specification) said that the held request fields are
written a ``cfg_clk`` edge before the request level rises, and the read
data held in ``clk`` before the acknowledge rises. In ``mxu_regs`` both
pairs change at the same edge, since the fields' clock gate and the request
level share ``cfg_start``, and ``read_hold``'s gate and ``ack_level`` share
``access``. The exceptions are safe for another reason: the receiving side
first uses a held value at the second edge of its clock after the one at
which the first synchronizer stage can catch the level, and the value
settles within the 1111 ps bound.

2 Fixes
=======

``data_path_cells`` walks a path's pins from the endpoint to the launch
register or input port, skips pins on clock nets, and serves both the
setup and the hold swaps (546086f). On a two-flop case (``r1`` to ``u1`` to
``r2``, a buffer ``cb`` ahead of ``r1/CLK``, propagated clocks, 100 ps
period) the pins of the path read:

::

  pins: r2/D u1/Y u1/A r1/QN r1/CLK cb/Y cb/A clk
  cells: u1

The old procedure moved ``cb`` from R to SL in two setup rounds, the new
one left it at R and moved only ``u0`` and ``u1``.

The swap stage now measures the register skew at SS again after its setup,
hold and clock slew swaps, and fails if it is over the budget, together with
the hold and setup checks that were there (546086f, 0c88b2c). The check was
seen to fail once on a bad input: r17's global-route database with wire
parasitics estimated from placement, and a budget of 20 ps
(``SKEW_BUDGET=20``), below what the trim can reach there:

::

  register skew before swaps: 38.1 ps at SS
  register skew: no cell on the clock paths of the earliest or latest pins has a flavour left
  register skew swaps: 1020 cells, skew 26.1 ps at SS
  register skew after all swaps: 26.1 ps at SS, budget 20.0 ps
  Error: swap.tcl, 304 swaps left register skew at 26.1 ps, over the 20.0 ps budget, see build/mxu/swap/reports/summary.txt

The crossing reasons in both mode SDCs, the sign-off configuration and the
specification now state the same-edge launch and the synchronizer depth
(546086f). The bounds are unchanged.

3 Run
=====

Run r17 is ``make signoff`` from an empty build folder, started at 18:51 on
a clean checkout of b273ad5, on 8 threads with the detailed route on 14.
Its stage inputs are those of 546086f. During the detailed route the
checkout was brought forward to 0c88b2c, whose only change to a stage's
input is the swap stage's joint report of its end checks, which the swap
stage would read. The landing checks (``.ci/run`` on a clean clone) and the
skew check's bad-input case of section 2 ran beside the first stages at the
lowest priority. Every timing figure rests on the bank's typical-only
Liberty view, so each slack is an estimate.

The table gives the wall time and the largest process of each stage that
ended (``runtime.txt`` of each stage), against r16.

================ ============ ============ ==========
Stage            r16          r17          Largest
================ ============ ============ ==========
Synthesis        260 s        200 s        0.4 GB
Scan swap        38 s         26 s         0.8 GB
Floorplan, grid  6 s          7 s          0.2 GB
Placement        1,420 s      997 s        2.5 GB
Tree             589 s        472 s        1.6 GB
Global route     1,732 s      1,671 s      2.9 GB
================ ============ ============ ==========

4 Placement, tree and global route
==================================

The stages up to the global route repeat r16's figure for figure. The
placement reads setup +9.9 ps at SS and hold -8.2 ps at FF before the
tree, the tree stage 56,623 cells, and the global route:

::

  global route, after repair:  slow  setup WNS      6.4 ps TNS        0.0 ps, hold WNS     18.7 ps TNS        0.0 ps
  global route, after repair:  fast  setup WNS    249.0 ps TNS        0.0 ps, hold WNS      0.4 ps TNS        0.0 ps
  global route, after repair:  0 slew and capacitance misses
  clk     slow  mean arrival  336.8 ps, earliest  312.4 ps, latest  354.9 ps, skew  42.5 ps, 7084 registers
  cells 56984 without taps, 7930.4 um2, 1781 on clock nets, 972 hold buffers, SLVT 0.1%

with 0 overflow and 784,728 um of wire, as in r16. The comment changes of
the mode SDCs redo every stage from the placement on, but change no
constraint.

5 Detailed route
================

The detailed route started at 19:48 and repeated r16's markers after each
pass. Every pass took longer than on r16's machine, also those that ran
alone on the machine:

====== ========= ========= ========== ==========
Pass   r16       r17       r16 wall   r17 wall
====== ========= ========= ========== ==========
0      28,057    28,057    41:43      40:45
1      6,863     6,863     56:15      65:36
2      5,932     5,932     49:13      64:41
3      1,318     1,318     31:27      46:17
4      620       620       18:43      21:05
====== ========= ========= ========== ==========

The router used about 12.6 of its 14 threads in passes 1 and 2 (13:38 of
CPU time in 65:36). With r16's later passes (102 minutes) taken 1.3 times
as long, the route would have ended about 2 h 15 min after pass 4, and the
ECO, swap, final, views, sign-off and own checks would have needed about
1.7 hours more at r16's times, beyond the time the run had. The run was
stopped at 00:03, 9 minutes into pass 5 (446 markers at 90% of the pass),
with 26.6 GB as the router's peak.

6 Not run
=========

The detailed route's passes 5 and later, the ECO, swap and final stages,
the views, the register file report, the sign-off run and the own checks
of ``make signoff`` did not run on r17. No layout built with the swap
stage's new procedures has reached the swap stage, so the end check of
section 2 has not judged a routed layout, and the static IR drop limit of
2% has judged no layout. r16's final layout, the last routed one, is
expected to be the same with the files of 0c88b2c, because its swap stage
made no setup swap and ended at 35.5 ps of skew after all its swaps; that
expectation is not a result.
