.. =============================================================================
.. r05_extracted.rst  First extracted timing and layout checks
.. =============================================================================

===================================================
Run r05: First Extracted Timing and Layout Checks
===================================================

1 Run
=====

The route stage was run again on the placement of run r03 (commit 85ec29a,
RTL of 3e32bf2), with the filler list that names all three threshold
voltages. This time it went through detailed routing, fill and extraction,
and the final stage wrote the database, DEF, netlist and GDS. The layout is
of an earlier RTL, so its figures judge the stages and the wire estimates,
not the current design.

2 Extracted timing
==================

Global route had closed with +3.1 ps of setup and +2.5 ps of hold. On the
extracted wires of the same layout the slow corner lost about 100 ps.

::

  u_array/a_q[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   1321.90 1425.16 -103.25 (VIOLATED)
  u_store/l2_store_data[74]$_DFF_P_/D              1293.89 1352.03  -58.14 (VIOLATED)
  u_opreg/_23627_/B                 320.00  396.87  -76.87 (VIOLATED)   max slew
  u_opreg/g_register[11].value_q[189]$_DFF_P_/SI    202.62  184.51  -18.11 (VIOLATED)   hold, FF

Every setup miss ends at the A operand register of the array or at the
store queue, and every slew miss lies on the read select nets of the
register file, which fan out to 256 AND-OR inputs each. Extraction read
about 15% more wire capacitance than the flow's estimate over all nets, and
25 to 30% more on those select nets. The clock tree came within 6 ps of its
estimate in latency and skew, because it was estimated with M5's own values.

3 Fix
=====

The clock tree and global route stages now estimate signal wires at 1.25
times the platform's capacitance (``set_backend_rc`` in
``flow/backend.tcl``), so that repair sizes the select drivers for the wire
that extraction will find. Clock wires keep M5's values.

=========================================== ============ ============
Figure, slow corner                          Before       After
=========================================== ============ ============
Setup WNS at global route, after repair      +3.1 ps      +5.1 ps
Hold WNS at global route (FF)                +2.5 ps      +4.0 ps
Setup WNS extracted                          -103.3 ps    run r06
=========================================== ============ ============

The "after" column is the global route of the current RTL (placement of
01d8d9e) with the new estimate.

4 Layout checks
===============

The sign-off layout checks were run on this GDS and database
(``signoff run signoff/mxu.toml --only drc,lvs,routing,antenna,grid,placement,macros``,
signoff 1.6d) to find faults in the stages before the current RTL is routed.

::

  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 23 s
  PASS  grid         7 of 7 items passed, 42 s
  PASS  macros       7 of 7 items passed, 64 s
  PASS  lvs          7 of 7 items passed, 147 s
  PASS  drc          3 of 3 items passed, 295 s
          note: the deck ran on 52 of the die's 256 windows; --seed draws others
          note: 28663 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  routing      6 of 6 items passed, 326 s

The power grid, with its M6 to M7 vias at a cut pitch of 0.078 um, and the
streamed GDS therefore raise no error of their own class. The clock check
(``make check-clock``) read 321.2 ps of insertion and 43.5 ps of skew at SS
on the extracted tree, and the scan flush shifted all 6,980 flops of that
netlist with no wrong bit.

5 Not checked
=============

The logic, timing, power and IR checks were not judged on this layout,
because its netlist is not that of the current RTL.
