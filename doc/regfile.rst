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
on the final layout of run r06 (commit ac5cee6), read with the wires
extracted from that layout.

The area is compared with the specification's estimate in the table below.

===================================== ========== ============
Item                                  Cells      Area (um2)
===================================== ========== ============
u_opreg, synthesized and scanned      19,700     2,729.6
Specification's estimate              17,000
Region opreg, with tree and repair    22,436     2,990.8
Region opreg outline                             4,742.6
===================================== ========== ============

The unit holds 16% more cells than estimated, and the region is 63.1%
filled on the routed layout. The global route of run r06 left no overflow
anywhere in the block, and so none in the region (the last pass reads 0 /
0 / 0 on M2 to M7). The congestion map (``runs/mxu_congestion.png``) shows
the region as the most crowded part of the block.

The port slacks are not yet given. The report stopped after the area,
because its pattern for the store select registers
(``u_rowpath/a_store_select*``) matched nothing in the final netlist. The
block's worst slacks over all paths on the same layout are +0.1 ps of setup
at SS and -5.0 ps of hold at FF (sign-off run of r06), and no setup path
of the register file misses.
