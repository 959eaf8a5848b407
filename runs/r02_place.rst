.. =============================================================================
.. r02_place.rst  First placements and the stages they shortened
.. =============================================================================

=====================================
Run r02: First Placements at NREG 12
=====================================

1 First placement
=================

The first placement at NREG 12 (commit 85ec29a) met the placement target of
-55 ps with a slow-corner setup WNS of -6.9 ps, and global routing had no
overflow. The stage report named two RTL stages that used most of the cycle.

The register file read (R stage) ended 6 ps from failing. Its path started
at the scheduler's 4-bit A address, which was decoded inside the register
file band, 115 um wide, before the 96-input AND-OR that gathers the A group.

::

  Startpoint: u_sched/row_ra[1]        Endpoint: u_array/a_q[..]
  decode spread over the band          520 ps
  AND-OR of 12 registers x 8 groups    510 ps
  slack                                +6.0 ps

The worst path of the design was the register STORE. Its 4-bit address left
the row path in the south, was decoded in the register file band in the
north, and the data came back south to the row path's push select and north
again to the store queue.

::

  Startpoint: u_rowpath/a_ra[..]       Endpoint: u_store/l2_store_data[..]
  arrival                              1,054 ps, about 350 ps of it wire
  slack                                -6.9 ps

2 Fix
=====

The scheduler now decodes the A and B selects in the S stage and registers
them one-hot (8 x NREG and NREG bits), so the R stage starts at the AND-OR.
The store queue selects between the row and the register data itself, so the
register data goes straight north to it (commit 9a310d7). The store select was
still decoded in the A stage after that change and stayed the worst path
(+0.4 ps), so the row path now registers it one-hot in D as well (commit
01d8d9e). After that change the worst path is the op input port into the
scheduler's ready flop (+2.3 ps): the reserved-op decode of op_data decides
whether the accepted op takes a queue entry, and so whether op_ready stays
high. The register STORE path has +74 ps at the store queue.

3 Result
========

The table compares the two placements.

======================================== ============ ============ ============
Path (worst slack, SS)                   85ec29a      9a310d7      01d8d9e
======================================== ============ ============ ============
Register file read to operand registers  +6.0 ps      +269.0 ps    +225.9 ps
Multiply                                 +50 ps       +8.3 ps      +36.1 ps
Dot sums                                 +113 ps      +47.5 ps     +88.2 ps
Bank read through select and add         +134 ps      +138.1 ps    +73.5 ps
Op input pins                            +62 ps       +13.1 ps     +2.3 ps
Design WNS / TNS                         -6.9 / -10.8 +0.4 / 0.0   +2.3 / 0.0
Cells after synthesis                    50,677       52,920       52,034
======================================== ============ ============ ============

The one-hot A and B selects cost 2,088 cells in u_opreg, most of them small AND
gates in place of decoders, and 26 um2 of area. The multiply and dot sum
stages lost slack because the placer now spends more of the array region on
the register file's fan-out. They still meet at placement, and the clock
tree run will show whether they need a stage split in the array.
