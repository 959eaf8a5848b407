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
on the final layout of run r15 (ECO and later stages from the files of
commit c8434a5, earlier stages those of run r14), read with the wires
extracted from that layout by the flow (sign-off extracts its own). Every
slack rests on the bank's typical-only Liberty view, so it is an estimate.

The area is compared with the specification's estimate in the table below.
The first row counts every cell whose name lies under ``u_opreg``, which
includes the repair buffers that took a name there.

===================================== ========== ============
Item                                  Cells      Area (um2)
===================================== ========== ============
Cells named under u_opreg             20,204     2,762.9
Specification's estimate              17,000
Region opreg, with tree and repair    21,061     2,988.4
Region opreg outline                             5,990.6
===================================== ========== ============

The unit holds 19% more cells than estimated. The region, enlarged after
the review of run r08 (design review, finding R-6), is 49.9% filled on the
routed layout, against r08's 64.6%. The final stage's own global route of
the routed layout left no overflow in the block (0 on M2 to M7 in its last
pass, 784,742 um of wire), and so none in the region. The detailed route's
last markers before it closed lay in the region's square above bank 3
(run record r14, section 4.1).

The worst slack of each port, in functional mode on extracted wires, is in
the table below (ps). A read port is every path into its destination
registers; the store read port starts at the registers and the store
selects.

======================================= ========= ======== ========= ========
Port                                    Setup SS  Hold SS  Setup FF  Hold FF
======================================= ========= ======== ========= ========
Read A (to the array's A register)      138.3     43.7     551.0     16.2
Read B (to the array's B registers)     294.9     25.7     535.7     10.6
Read store (to the store queue)         274.6     57.8     617.9     25.3
Write fill (from the fill queue)        652.2     41.2     849.0     11.8
Write move (from the row path)          234.6     96.7     571.9     48.0
Write enables (to the register gates)   336.6     249.4    709.0     125.3
======================================= ========= ======== ========= ========

Every port meets setup and hold. The tightest is read A (138.3 ps at SS),
which crosses from the register file to the array. Sign-off's electrical
check of run r15 found no slew miss in the region or elsewhere (run record
r15, section 4.2), where r08 had 178 pins over the 320 ps limit, the
worst on the register file's SE pins.

The same sign-off read 40.6 mW for the whole block at TT on the sustained
workload, and a static drop of 0.72% on VDD and 0.74% on VSS. The region's
own share of the power was not split out. These figures rest on the
bank's typical-only view and an assumed bank power, so they are estimates.
