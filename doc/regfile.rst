.. =============================================================================
.. regfile.rst  Register file region report
.. =============================================================================

==================================
Andesite-MXU Register File Report
==================================

1 Region
========

The operand register file holds 12 registers of 256 bits in scan flops, each
register behind its own clock gate. It has three read ports, built as
AND-OR trees under one-hot selects (A row to the array, B broadcast to the
array, store to the store queue), and two write ports (L2 fill and row
move) that share one data mux in front of each register. The region is the
north band of the core, east of the control corner, under the L2 port flops
(specification, section 7.2). Its read muxes, the A fan-out, the B bus and
the fill writes meet there, so the region is the block's main congestion
and timing risk.

2 Figures
=========

The figures below come from ``make regfile`` (``flow/regfile_report.tcl``)
on the final layout of run r08 (files of commit 65d1ea6), read with the
wires extracted from that layout by the flow (sign-off extracts its own).

The area is compared with the specification's estimate in the table below.
The first row counts every cell whose name lies under ``u_opreg``, which
includes the repair buffers that took a name there.

===================================== ========== ============
Item                                  Cells      Area (um2)
===================================== ========== ============
Cells named under u_opreg             19,846     2,747.4
Specification's estimate              17,000
Region opreg, with tree and repair    23,330     3,065.5
Region opreg outline                             4,742.6
===================================== ========== ============

The unit holds 17% more cells than estimated, and the region is 64.6%
filled on the routed layout. The global route (run r06, the last one run)
left no overflow anywhere in the block, and so none in the region (the
last pass reads 0 / 0 / 0 on M2 to M7). The congestion map
(``runs/mxu_congestion.png``) shows the region as the most crowded part of
the block.

The worst slack of each port, in functional mode on extracted wires, is in
the table below (ps). A read port is every path into its destination
registers; the store read port starts at the registers and the store
selects.

======================================= ========= ======== ========= ========
Port                                    Setup SS  Hold SS  Setup FF  Hold FF
======================================= ========= ======== ========= ========
Read A (to the array's A register)      88.4      33.6     495.0     11.4
Read B (to the array's B registers)     175.2     25.9     505.0     7.5
Read store (to the store queue)         141.2     31.3     540.5     12.4
Write fill (from the fill queue)        536.2     36.0     737.1     8.9
Write move (from the row path)          103.8     70.6     474.4     19.2
Write enables (to the register gates)   73.3      318.2    477.4     161.2
======================================= ========= ======== ========= ========

Every port meets setup and hold. The tightest is the write enable into the
register clock gates (73.3 ps at SS), then read A (88.4 ps). The region's
open item is slew: the sign-off run of r08 found 178 pins over the 320 ps
limit at SS, the worst on the register file's SE pins (793 ps), on nets
that the ECO's repair split with buffers placed below the region (see
``signoff/pending`` and the record of run r08).
