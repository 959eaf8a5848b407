.. =============================================================================
.. r08_eco.rst  ECO on the routed layout, flavour swaps and sign-off
.. =============================================================================

==========================================
Run r08: ECO, Flavour Swaps and Sign-off
==========================================

1 Run
=====

``make signoff`` ran from the routed database of run r06 (files of 09bc8f8,
RTL of 01d8d9e, the frozen RTL) through the ECO stage, the new flavour
swap stage, the final database, the views and the register file report,
then ``signoff run signoff/mxu.toml`` in full and the own checks, on the
files of commit 65d1ea6. Every figure rests on the
bank's typical-only Liberty view, so each slack is an estimate.

================================ ========== ========== ==========
Stage, 8 threads                 Time       Memory     Result
================================ ========== ========== ==========
ECO: repair, full detailed route 7,591 s    27.9 GB    0 DRC, SS +0.5 ps, FF hold +3.3 ps
Flavour swaps                    132 s      2.7 GB     8 cells, SS +15.4 ps
Sign-off (signoff 1.6d)          about 21 min           see section 4
================================ ========== ========== ==========

2 ECO
=====

In run r07 the ECO's detailed route on top of the old wires stopped three
times with DRT-1231 (a pin without access point) on pins of nets that the
repair had not touched. The first such pin lay 9.9 um from the nearest new
cell, so padding or rerouting the new cells' neighbours would not have
prevented it. ``flow/eco.tcl`` now destroys every net's wires after the
repair and the incremental global route, and routes the whole block again
on its global routes. It repairs slew and capacitance with a 10% margin,
setup to 5 ps and hold to 8 ps on the extracted wires of run r06, since the
new route changes every wire.

::

  eco: routed, extracted: slow  setup WNS      0.1 ps TNS        0.0 ps, hold WNS    -19.1 ps
  eco: routed, extracted: fast  setup WNS    287.4 ps TNS        0.0 ps, hold WNS    -21.4 ps
  eco: repair added or resized 1615 cells
  eco: repair touched 3197 nets
  eco: wires of 59853 nets destroyed for the new detailed route
  eco: detailed route left 0 DRC markers
  eco: antenna check found 0 violating nets
  eco: after repair, extracted: slow  setup WNS      0.5 ps TNS        0.0 ps, hold WNS     13.8 ps
  eco: after repair, extracted: fast  setup WNS    288.8 ps TNS        0.0 ps, hold WNS      3.3 ps

The detailed route took ten iterations (violations 33,581, 8,841, 7,212,
605, 182, 57, 7, 2, 2, 0) and 7,322 s, against 5,442 s for the first route
of r06. Wire length rose from 672,091 to 680,078 um. The block now has
61,672 cells (8,183.1 um2, 60.7% of the core with taps and banks) and 7,805
hold buffers, 1,407 more than in r06.

Slew did not close. The flow's extraction still counts 191 pins over the
limit, now up to 801 ps, on nets that the repair itself created:

::

  Net net15095  Wire capacitance: 67.8  Number of loads: 25
  Driver pins  wire15111/Y output (BUFx16f_ASAP7_75t_R) (117, 90)
  Load pins    u_opreg/g_register[*].value_q[235..244]$_DFF_P_/SE  (87..127, 105..138)

The repair split the r06 high-fanout nets with buffers that stand below
the register file region (y = 90 um; the region spans 98.3 to 139.3 um),
and each new net then runs up into the region's most crowded rows. The
repair timed those new nets on its estimate, since they have no extracted
wires; their extracted wire (68 fF on the net above, whose pins span 40 by
48 um) gives the slow edges. The worst pins are the register file's SE
pins, then inputs of its AO22, AO221 and AND2 cells
on nets of 25 to 37 loads.

3 Flavour swaps
===============

Sign-off read a setup miss of 1.8 ps at SS from ``op_data[22]`` to the
clock gate of scheduler slot 2, which the ECO stage had reported at
+43.8 ps. The difference is in the port budget's reference register. The
SDC puts the ``op_*`` input delay at the register whose clock arrival is
nearest the mean, and that register is chosen from the arrivals known when
the SDC is read. The ECO stage reads the SDC before the extracted wires,
and chose ``u_array/g_column[6].product_q[0][1]`` (275 ps); sign-off chose
``u_fill/head_data[33]`` (321 ps).

The new stage ``flow/swap.tcl`` reads the wires first, then the SDC, and
moves each cell on the paths under a 5 ps margin one flavour faster (R to
L, or L to SL). A flavour swap keeps a cell's outline and pins, which the
stage checks cell by cell, so no wire changes and the ECO's extraction
stays valid.

::

  swap: before swaps: slow  setup WNS     -1.4 ps TNS       -1.4 ps, hold WNS     20.3 ps
  swap: before swaps: fast  setup WNS    253.0 ps TNS        0.0 ps, hold WNS      3.3 ps
  swap: round 1, 2 paths under the margin
  swap: 8 cells swapped
  swap: after swaps: slow  setup WNS     15.4 ps TNS        0.0 ps, hold WNS     20.3 ps
  swap: after swaps: fast  setup WNS    253.7 ps TNS        0.0 ps, hold WNS      3.3 ps

The same order fault stands in the ECO stage, which also placed two hold
buffers on ``op_data[22]`` against the earlier reference register. It is
left for the next ECO run, since a change to ``flow/eco.tcl`` reruns its
two-hour route.

4 Sign-off
==========

``make signoff`` ran the full sign-off on the final database of the swap
stage (``signoff run signoff/mxu.toml``, signoff 1.6d, about 21 minutes on
8 cores), then the own checks. A second run with ``--record`` wrote the
figures to ``runs/signoff.csv``.

::

  PASS  slack        36 of 36 items passed
  PASS  ir           drop/VDD 0.58929 % (at most 3), 4.12 mV; drop/VSS 0.73429 % (at most 3), 5.14 mV
  PASS  clocks       port_skew/func/SS/clk 0.042474 ns (at most 0.05555); slew/func/TT 53.338 ps (at most 60)
  FAIL  electrical   slew/func/SS: 178 pins over; worst u_opreg/g_register[9].value_q[243]$_DFF_P_/SE 0.793 ns (at most 0.32)
  figures: setup_slack_ns=0.015018 hold_slack_ns=0.003275 power_mw=39.361 cell_area_um2=8183.1 wire_length_um=6.8008e+05
  SIGNOFF OPEN mxu (not signed off): 28 passed; open: electrical

Against r06, the hold misses (-5.0 ps at FF, 12 endpoints) are gone, and
setup went from +0.1 to +15.0 ps at SS. Slew stays open, in
``signoff/pending``. Register skew over the ``clk`` registers is 83.8 ps at
SS (85.3 in r06). The own checks passed: floorplan, latency, four-state
reset, scan flush (16 chains, 7,096 flops, 0 wrong bits), SLVT 0.17% of
61,672 cells, and the clock check (insertion 358.8 ps at SS, register skew
89.5 ps, worst tree slew 99.4 ps).

5 Not done
==========

* Slew: the repair of section 2 needs wires it can see. The next step is
  to repair the nets into the register file's SE and select pins at the
  global route with a larger slew margin, and to keep repair buffers
  inside the register file region, then route again.
* The ECO stage's SDC order (section 3).
* The register file's clock gates still sit together on one branch with no
  non-default rule (run r06, section 3): clock skew over the ``clk``
  registers is 83.8 ps at SS on the flow's extraction.
