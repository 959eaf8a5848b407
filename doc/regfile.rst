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
on the final layout of run RUN, with the wires extracted from that layout.
Every figure rests on the bank's typical-only Liberty view, so the slacks
are estimates.

FIGURES
