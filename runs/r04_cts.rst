.. =============================================================================
.. r04_cts.rst  Clock tree of the current RTL
.. =============================================================================

=====================================
Run r04: Clock Tree at Commit c0e40c5
=====================================

1 Run
=====

``make cts`` rebuilt the flow from synthesis on the files of commit c0e40c5
(RTL of 01d8d9e) and built the clock trees. The placement repeated exactly
the run of 01d8d9e (setup WNS +2.3 ps at SS before the tree). The stage took
6 minutes on 8 threads.

2 Tree
======

The banks are tapped from the register tree, each through a small buffer at
the tap and a large one at its pin face, and are clocked ahead of the
registers' mean arrival, which covers their 50 ps hold.

========================================= ============ ============
Figure                                    SS           FF
========================================= ============ ============
clk mean insertion at 7,013 registers     281.5 ps     175.7 ps
clk skew over those registers             34.6 ps      29.4 ps
Banks ahead of the register mean          38.5-68.2 ps 26.5-41.9 ps
cfg_clk skew over 83 registers            4.0 ps       2.9 ps
Largest clock slew at a register pin      58.2 ps
========================================= ============ ============

3 Repair
========

Before repair the tree cost 62 ps of setup, and hold failed across the
design, most of it on the shift paths from QN to SI, which the flow times
with scan_en free.

::

  cts: before repair slow  setup WNS    -60.0 ps TNS     -771.6 ps, hold WNS    -36.6 ps
  cts: before repair fast  setup WNS    224.9 ps TNS        0.0 ps, hold WNS    -31.6 ps
  cts: after repair slow  setup WNS      5.1 ps TNS        0.0 ps, hold WNS     15.3 ps
  cts: after repair fast  setup WNS    248.9 ps TNS        0.0 ps, hold WNS      3.9 ps
  cells 57890 without taps, 7829.5 um2, 1257 on clock nets, 4679 hold buffers, SLVT 0.0%
  utilization 59.2% of 23851.7 um2 (cells, taps and banks)

Repair met both corners. The 4,679 hold buffers are 8% of the cells and
raise utilization from 56% to 59.2%. The shift paths need them because the
neighbouring flops of a chain share a clock branch and QN reaches SI in a
few ps. Stitching with a lockup or a longer QN-to-SI wire is not worth it at
this count, but the figure is watched at routing.

4 Not done
==========

Route, final database and sign-off of this RTL are the next runs.
