.. =============================================================================
.. r03_backend.rst  First clock tree and routing of the block
.. =============================================================================

=======================================
Run r03: First Clock Tree and Routing
=======================================

1 Run
=====

The clock tree, global route and detailed route stages (``flow/cts.tcl``,
``flow/route.tcl``) were first run on a copy of the placement of commit
85ec29a (RTL of 3e32bf2, 6,980 flops), while the placement was being redone
for the later RTL. The figures show how the stages behave. They are not
figures of the current RTL, which has not yet been routed.

2 Clock tree
============

The banks' clock pins are taken off ``clk`` before the tree is built, and
each is then driven from the register tree through a small tap buffer and a
large buffer at its pin face, so that the banks are clocked ahead of the
flops that drive them. The tree is built and timed with M5's wire values.

================================== ============ ============
Figure                             SS           FF
================================== ============ ============
clk mean insertion at registers    279.6 ps     174.4 ps
clk skew over 6,897 registers      33.1 ps      21.8 ps
bank clock ahead of register mean  65.6-67.2 ps 41.3-42.1 ps
cfg_clk skew over 83 registers     4.1 ps       3.0 ps
Setup WNS after repair             +5.2 ps      +292.5 ps
Hold WNS after repair              +17.3 ps     +3.9 ps
================================== ============ ============

3 Routing
=========

Global routing had no overflow on any layer (34% of the M2 to M7 resources
used). Before repair the slow corner read -43.3 ps of setup and the fast
corner -8.4 ps of hold, on the routed wire estimates. One round of repair
gave the following.

::

  route: global route, after repair: slow  setup WNS      3.1 ps TNS   0.0 ps, hold WNS  11.0 ps
  route: global route, after repair: fast  setup WNS    288.7 ps TNS   0.0 ps, hold WNS   2.5 ps
  route: detailed routed              at  5725 s
  route: detailed route left 0 DRC markers

Detailed routing took 87 minutes on 8 threads, in up to 21 GB, and left no
DRC marker. The filler step after it then stopped:

::

  [ERROR DPL-0050] No fillers found for RVTN.

The stage wrote no database, so the routing was lost. The filler list is
being corrected, and the next run goes through the final database and the
GDS on the current RTL.

4 Not done
==========

No extracted timing, no final database, no GDS and no sign-off run exist
yet. The clock tree stage also gave the bank clock buffers the names of
their output nets, which makes the written netlist illegal Verilog; the
output nets now carry a suffix of their own.
