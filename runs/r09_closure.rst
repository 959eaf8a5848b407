.. =============================================================================
.. r09_closure.rst  Closure run: slew, clock tree and hold at their causes
.. =============================================================================

=========================================
Run r09: Slew, Clock Tree and Hold Fixes
=========================================

1 Run
=====

Run r09 rebuilt the block from the floorplan with the files of commit
c049fd0 (RTL of 01d8d9e) on 8 threads, in the build folder of earlier runs:
the synthesized netlist and the scan swap of r08 were reused, since their
inputs had not changed. It answers the review of the r08 layout
(design review, section 4). Every timing figure rests on the bank's
typical-only Liberty view, so each slack is an estimate.

2 Floorplan and placement
=========================

The register file region was 64.6% full on the routed layout of r08 and the
most congested place on its map, while the south end of the channel
between the banks stood empty. The region is now sized for the 13% growth
of the unit's cells seen from the scan netlist to routing, at 55%, and its
south edge comes down from 98.28 to 87.48 um, into the channel.

::

  floorplan: u_opreg holds 12 registers, 5587.2 um2 scaled to 12 and grown, at 55%
  floorplan: region opreg      41.04   87.48  156.60  139.32 um, 20188 cells
  PASS  register file region   48.3% u_opreg density (limit 60%) in opreg of 5605 um2

Placement then builds three structures of its own after global placement.

* Clock gates. The 67 gates of the RTL drove up to 259 registers each, and
  every register-file gate sat at the west end of its region. 141 clones
  were added, so no gate drives registers spread over more than 36 um, and
  each part sits at the middle of its registers.
* Scan chains. Flops are grouped by the net on their clock pin (207 groups
  of ``clk`` flops), and the chains follow the groups, so most shift paths
  stay under one gate part.
* Spare cells. 71 groups of eight cells (568 cells, 73.5 um2, 1.0% of the
  cell area): 30 in the channel, 25 in the register file, 11 in the L2
  ports and 5 in the control corner.
* Scan enable. Timing-driven placement had buffered ``scan_en`` on its own
  (260 buffers, placed anywhere). They are taken out, and each region gets
  a branch built by recursive bisection of its loads: 518 buffers for 7,304
  SE pins, every buffer in the region of its loads.

::

  clock_gates: 67 gates, 141 clones
  scan_stitch: 207 clock groups of clk flops
  spares: 568 cells in 71 groups
  scan_enable: 260 placement buffers taken out, 7304 loads
  scan_enable: 518 buffers in 4 branches

Repair buffers now join the region that holds most of their loads, and one
whose loads lie in no region leaves the fence by a search for the nearest
free point off the banks. Slew and capacitance are repaired with 20% margin
at placement. Setup WNS was +9.9 ps at SS, with no global-route overflow.

3 Clock tree
============

The trunk above the gates and the register leaves (111 nets) has a rule of
twice the width and spacing on M4 to M7. Hold is repaired with no margin
beyond the SDC's 8 ps of uncertainty, where r08 used 4 ps.

============================================ =========== ===========
Figure at the tree stage (estimated wires)   r08         r09
============================================ =========== ===========
clk register skew, SS                        see r04     49.6 ps
clk register skew, FF                                    36.9 ps
clk insertion, latest register, SS                       322.5 ps
Hold buffers                                             823
Setup WNS at SS after repair                             +5.4 ps
============================================ =========== ===========

4 Global route
==============

After repair, legalization and the incremental routes of repaired nets, 25
pins of long register-file select nets were still over the 320 ps limit on
global-route wires. The stage now repeats the slew repair on the new wires
and does not start detailed routing with a slew or capacitance miss left.

::

  grt: electrical round 1, 25 slew and capacitance misses
  grt: electrical round 2, 16 slew and capacitance misses
  grt: electrical round 3, 4 slew and capacitance misses
  grt: global route, after repair: slow  setup WNS      5.0 ps TNS        0.0 ps, hold WNS      7.4 ps
  grt: global route, after repair: fast  setup WNS    244.7 ps TNS        0.0 ps, hold WNS      0.0 ps
  global route, after repair:  0 slew and capacitance misses

Overflow was 0 on every layer (usage M2 49.7%, M3 49.8%, M4 49.9%).

5 Detailed route
================

The detailed route started from the global route above. It converged more
slowly than the route of r06 on the r08 files: the violation counts after
each pass are below, with r06's for comparison. The first two passes also
shared the machine with another detailed route of 22 GB for about 80
minutes, which slowed them.

=========== ============ ============
Pass        r06          r09
=========== ============ ============
0           32,265       41,835
1           8,766        13,632
2           7,680        12,780
3           709          4,839
=========== ============ ============

The route had not finished when these records were written, so r09 has no
extracted timing, ECO, sign-off or own-check figures on a routed layout. The
cause of the slower convergence is not yet known. Candidates are the 111
trunk nets at twice the width and spacing, the 48 clock gate parts and
their branches inside the register file region, and the chains' scan-in
and scan-out nets, which now cross the block once each.

6 Not done
==========

* The ECO stage still routes the whole block again. The incremental route
  stops with DRT-1231 at detailed-route window edges (ECO runbook, section
  1.3), and the cause in the router is not solved.
* Hold at FF after routing is not known for r09. Where a QN to SI hop
  misses by a few ps and holds no logic cell, the flavour swap stage cannot
  mend it, so the ECO must add buffers.
* The hand-off views in ``views/`` are not yet built from a final layout of
  these files, so sign-off's rebuilt items cannot pass until they are.
* ``make signoff`` has not run from an empty build folder on these files.
