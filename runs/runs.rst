.. =============================================================================
.. runs.rst  Table of implementation runs
.. =============================================================================

=================
Andesite-MXU Runs
=================

1 Table
=======

Each run is named by the commit whose files it was built from. Slacks are at
the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for
hold, with 33 ps and 8 ps of uncertainty and the 5% derate. Before the clock
tree the clocks are ideal and hold is not repaired, so hold figures there are
only a guide. Overflow is the global route's total over M2 to M7. Area is the
standard-cell area of the netlist with scan flops, as the floorplan check
measures it. The bank timing rests on the typical-only SRAM view, so every
slack here is an estimate.

======== ============ ========= ========= ========= ========= ======= ========= =====================
Run      Stage        Setup WNS Setup TNS Hold WNS  Overflow  DRC     Cells     Area (um2)
======== ============ ========= ========= ========= ========= ======= ========= =====================
3e32bf2  synthesis                                                    43,347    5,696 (NREG 8)
85ec29a  placement    -6.9 ps   -10.8 ps  -8.7 ps   0         n/a     50,345    7,139 (NREG 12)
9a310d7  placement    +0.4 ps   0.0 ps    -7.0 ps   0         n/a     53,206    7,180
01d8d9e  placement    +2.3 ps   0.0 ps    -5.0 ps   0         n/a     52,013    7,123
85ec29a  clock tree   +5.2 ps   0.0 ps    +3.9 ps   n/a       n/a     54,030    r03
85ec29a  global route +3.1 ps   0.0 ps    +2.5 ps   0         n/a               r03
85ec29a  detail route                                         0                 r03, lost at filler
85ec29a  extracted    -103.3 ps -1636 ps  -8.9 ps   n/a       0                 r05, at sign-off
c0e40c5  clock tree   +5.1 ps   0.0 ps    +3.9 ps   n/a       n/a     57,890    7,830 with tree, r04
09bc8f8  clock tree   +6.3 ps   0.0 ps    +3.9 ps   n/a       n/a                       r06
09bc8f8  global route +5.5 ps   0.0 ps    +4.0 ps   0         n/a                       r06
09bc8f8  detail route +0.1 ps   0.0 ps    -21.4 ps  n/a       0       60,078    8,053, r06, flow's extraction
09bc8f8  sign-off     +0.1 ps   0.0 ps    -5.0 ps   n/a       0       60,078    8,053, r06, signoff 1.6d
ac5cee6  ECO          n/a                                     n/a                         r07, stopped at DRT-1231
65d1ea6  ECO          +0.5 ps   0.0 ps    +3.3 ps   n/a       0       61,672    8,183, r08, flow's extraction
65d1ea6  swaps        +15.4 ps  0.0 ps    +3.3 ps   n/a       0       61,672    8,183, r08, 8 flavour swaps
65d1ea6  sign-off     +15.0 ps  0.0 ps    +3.3 ps   n/a       0       61,672    8,183, r08, signoff 1.6d
c049fd0  placement    +9.9 ps   0.0 ps    -8.2 ps   0         n/a     54,202    7,126, r09, with spares and tree of scan_en
c049fd0  clock tree   +5.4 ps   0.0 ps    +0.1 ps   n/a       n/a     56,292    7,859 with tree, r09
c049fd0  global route +5.0 ps   0.0 ps    0.0 ps    0         n/a                         r09, 0 slew misses
e6eb053  global route +4.6 ps   0.0 ps    0.0 ps    0         n/a                         r10, trunk at double spacing only
e6eb053  detail route +36.2 ps  0.0 ps    -4.4 ps   n/a       0       56,564    7,893, r10, extracted, wires read first
fa66de9  global route +0.5 ps   0.0 ps    +0.2 ps   0         n/a                         r11, port hold guard, 0 slew misses
fa66de9  detail route                                         97                          r11, stopped in pass 11
057e1b9  detail route                                         1                           r11 second try, 8 threads, in pass 32 at the session's end
ba7be7d  clock tree   +10.4 ps  0.0 ps    -0.1 ps   n/a       n/a     56,581    7,883 with tree, r12, skew 31.7 ps at SS
ba7be7d  global route +1.6 ps   0.0 ps    +0.1 ps   0         n/a                         r12, 0 slew misses
ba7be7d  detail route +37.4 ps  0.0 ps    -0.2 ps   n/a       1       56,836    7,913, r12, 14 threads, 5.4 h; delay-chain parasitics dropped
83d6e69  clock tree   +10.4 ps  0.0 ps    -0.1 ps   n/a       n/a     56,581    7,883 with tree, r13, delay nets named apart
83d6e69  global route +1.6 ps   0.0 ps    +0.1 ps   0         n/a                         r13, as r12
16d4f4f  detail route +35.3 ps  0.0 ps    +0.1 ps   n/a       1       56,836    7,913, r13, 14 threads, 6.1 h, skew 33.0 ps at SS
6a44e02  ECO          +35.3 ps  0.0 ps    +2.1 ps   n/a       0       56,843    7,914, r13, eco_route, 15 nets, 1,467 s
344b51d  ECO          +35.3 ps  0.0 ps    +2.1 ps   n/a       0       56,843    7,914, r13p, open clock pin mended by hand
344b51d  sign-off     +35.3 ps  0.0 ps    +2.1 ps   n/a       0       56,843    7,914, r13p, signoff 1.6d, 27 pass, bookkeeping fails
344b51d  placement    +9.9 ps   0.0 ps    -8.2 ps   0         n/a     54,202    7,126, r14 from empty, as r11
344b51d  clock tree   +10.4 ps  0.0 ps    -0.1 ps   n/a       n/a                         r14, 1 open clock pin put on a leaf net
344b51d  global route +5.3 ps   0.0 ps    +1.0 ps   0         n/a                         r14, layer adjustments, 0 slew misses
344b51d  detail route +33.7 ps  0.0 ps    -0.6 ps   n/a       0       56,912    7,920, r14, 14 threads, 3.8 h, skew 56.7 ps at SS
344b51d  ECO          n/a                                     n/a                         r14, eco_route scratch killed at 44 GB, stopped
de0f603  ECO          n/a                                     n/a                         r15a to r15c, 36 nets, eco_route rounds did not converge
c8434a5  ECO          +33.7 ps  0.0 ps    0.0 ps    n/a       0       56,913    7,920, r15, 1 hold buffer, 2 nets + 2 released, 1,484 s
c8434a5  global route                                0                                     r15, final stage's own, 784,742 um
c8434a5  sign-off     +33.7 ps  0.0 ps    +0.0 ps   n/a       0       56,913    7,920, r15, signoff 1.6d, FAIL clocks (slew at TT 61.6 ps)
65eb1aa  swaps        +33.7 ps  0.0 ps    0.0 ps    n/a       n/a     56,913    7,920, r15, 1 clock slew swap, skew 51.7 ps at SS
65eb1aa  sign-off     +33.7 ps  0.0 ps    +0.0 ps   n/a       0       56,913    7,920, r15, signoff 1.6d, SIGNOFF PASS, 29 groups
58c4ee8  metal ECO    +33.7 ps  0.0 ps    0.0 ps    n/a       n/a     56,913    7,920, r15 copy, cpl_tag[0] inverted, base unchanged
ad76744  global route +6.4 ps   0.0 ps    +0.4 ps   0         n/a     56,984    7,930, t15, spare chains by cluster, skew 42.5 ps (grt wires)
6b116f1  sign-off     +33.7 ps  0.0 ps    +0.0 ps   n/a       0       56,913    7,920, r15 metal ECO copy, frozen, DRC, LVS, slack pass; bench fails at the tag
0f70a59  swaps        +32.9 ps  0.0 ps    +1.0 ps   n/a       n/a     56,913    7,920, t16, skew trim on r15's ECO copy, 289 swaps, skew 35.6 ps
0f70a59  placement    +9.9 ps   0.0 ps    -8.2 ps   0         n/a     54,202    7,126, r16 from empty, as r14
0f70a59  clock tree   +10.4 ps  0.0 ps    -0.1 ps   n/a       n/a     56,623    7,887 with tree, r16, as t15
0f70a59  global route +6.4 ps   0.0 ps    +0.4 ps   0         n/a     56,984    7,930, r16, as t15, skew 42.5 ps (grt wires)
0f70a59  detail route +19.3 ps  0.0 ps    -0.8 ps   n/a       0       56,984    7,930, r16, 14 threads, 5.2 h, skew 39.7 ps at SS (midway)
0f70a59  ECO          +26.6 ps  0.0 ps    +0.2 ps   n/a       0       56,985    7,930, r16, 1 hold buffer, 2 nets, one round, 1,407 s
0f70a59  swaps        +26.6 ps  0.0 ps    +0.2 ps   n/a       n/a     56,985    7,931, r16, 70 skew swaps, skew 45.5 to 35.5 ps (late edge)
0f70a59  global route                                0                                     r16, final stage's own, 785,980 um; check-clock 35.5 ps at SS, PASS
3324726  sign-off     +26.5 ps  0.0 ps    +0.1 ps   n/a       0       56,985    7,931, r16, signoff 1.6d, 30 pass, FAIL frozen (config error only)
546086f  placement    +9.9 ps   0.0 ps    -8.2 ps   0         n/a     54,202    7,126, r17 from empty, as r16
546086f  clock tree   +10.4 ps  0.0 ps    -0.1 ps   n/a       n/a     56,623    7,887 with tree, r17, as r16
546086f  global route +6.4 ps   0.0 ps    +0.4 ps   0         n/a     56,984    7,930, r17, as r16, skew 42.5 ps (grt wires)
546086f  detail route                                         620                         r17, stopped in pass 5 for time, passes 0 to 4 as r16
======== ============ ========= ========= ========= ========= ======= ========= =====================

2 Records
=========

The runs that decided something have a record of their own.

* ``r01_size.rst``: the cell count at NREG 8 and the choice of NREG 12.
* ``r02_place.rst``: the first placements and the two RTL stages they
  shortened.
* ``r03_backend.rst``: the first clock tree and routing, on the placement
  of 85ec29a.
* ``r04_cts.rst``: the clock tree of the current RTL.
* ``r06_route.rst``: the routed layout of the current RTL, its sign-off
  run and the ECO attempt (r07).
* ``r08_eco.rst``: the ECO with a full new route, the flavour swap stage
  and the sign-off run of the final layout.
* ``r09_closure.rst``: the fixes of the review of r08 (scan enable tree,
  clock gate clones, trunk rule, spare cells, taller register file region,
  slew repaired before detailed routing), judged up to detailed routing.
* ``r10_route.rst``: the trunk rule at double spacing only, the routed
  layout of the r09 placement, the hotspot of the last route passes and
  the hold misses of input-port paths.
* ``r11_release.rst``: the run from an empty build folder, the stop at
  global-route legalization, the input-port hold guard, the detailed route
  on 14 and on 8 threads, the tree's skew and the cells of the route's
  slowest place.
* ``r12_tree.rst``: the clock tree without the builder's insertion delay,
  with the ungated registers balanced on their leaf nets, and its global
  and detailed route on r11's placement.
* ``r13_eco.rst``: the tree rebuilt with its delay nets named apart, the
  route, the ECO stage with ``eco_route`` and a screen of global route
  layer adjustments.
* ``r14_release.rst``: the clock gate pin that the tree builder left on
  no net, the trial sign-off of r13's layout with it mended (r13p), and the
  run from an empty build folder with the fix and the global route's layer
  adjustments.
* ``r15_eco.rst``: the late spare flops behind r14's skew, the ECO
  stage's rounds on r14's route, and the final layout, views and sign-off
  of r15.
* ``r16_release.rst``: the build from an empty folder with the tree of
  ad76744, and the swap stage's skew trim on a copy of r15 (t16).
* ``r17_release.rst``: the swap stage's setup swaps on the launch clock
  tree and its skew check after every swap, the crossing reasons, and the
  build from an empty folder that was stopped in the detailed route.
* ``r05_extracted.rst``: the first extracted timing and layout checks, on
  the placement of 85ec29a, and the wire estimate that followed.
* ``cells.rst``: cells, flops and area by unit at each synthesis.
