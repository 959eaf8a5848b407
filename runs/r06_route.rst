.. =============================================================================
.. r06_route.rst  Routed layout of the current RTL
.. =============================================================================

=========================================
Run r06: Routed Layout at Commit 09bc8f8
=========================================

1 Run
=====

``make route`` and ``make eco`` ran on the files of commit 09bc8f8 (RTL of
01d8d9e, the frozen RTL), from the placement of run r04. The tree and global
route stages estimated signal wires at 1.25 times the platform's
capacitance (run r05). Every figure rests on the bank's typical-only
Liberty view, so each slack is an estimate.

================================ ========== ========== ==========
Stage, 8 threads                 Time       Memory     Result
================================ ========== ========== ==========
Clock tree                       289 s      1.6 GB     SS +6.3 ps, FF hold +3.9 ps
Global route with repair         994 s      2.8 GB     SS +5.5 ps, FF hold +4.0 ps
Detailed route, fill, extraction 5,442 s    25.6 GB    0 DRC markers
================================ ========== ========== ==========

2 Global route
==============

Global routing left no overflow on any layer and used 37.9% of the M2 to M7
resources (M2 48.8%, M3 50.8%, M4 46.8%, M5 30.1%, M6 27.9%, M7 13.9%).

::

  grt: global route, before repair: slow  setup WNS   -63.8 ps TNS  -2191.8 ps, hold WNS  -36.8 ps
  grt: global route, before repair: fast  setup WNS  233.3 ps TNS      0.0 ps, hold WNS  -38.6 ps
  grt: global route, after repair: slow  setup WNS      5.5 ps TNS      0.0 ps, hold WNS   15.9 ps
  grt: global route, after repair: fast  setup WNS    261.8 ps TNS      0.0 ps, hold WNS    4.0 ps

3 Detailed route
================

Detailed routing converged in eight iterations to no DRC marker, and the
antenna check found no violating net (the kit gives no antenna rules).
Wire length is 672,090 um.

::

  route: detailed route left 0 DRC markers
  route: antenna check found 0 violating nets
  route: detailed route, extracted: slow  setup WNS   0.1 ps TNS    0.0 ps, hold WNS  -19.1 ps TNS  -19.1 ps
  route: detailed route, extracted: fast  setup WNS 287.4 ps TNS    0.0 ps, hold WNS  -21.4 ps TNS  -47.2 ps

With the new estimate, setup came within 5 ps of the global route's figure
and closed. Three problems remained on the extracted wires.

* Slew. 66 nets missed the 320 ps limit, the worst at 506 ps on the
  ``scan_en`` branch into the register file's SE pins. The flow leaves
  ``scan_en`` out of timing and only repairs its slew, on the estimate.
* Hold. A few shift paths into the register file missed, the worst by
  21.4 ps at FF (``scan_in[14]`` to the first flop of chain 14).
* Clock skew. Skew over the ``clk`` registers rose from 44.5 ps at the
  tree's estimate to 85.3 ps at SS. The twelve register clock gates sit
  together near the centre of the register file band, and the leaf buffers
  that drive them hang on a 130 um branch with no non-default rule, whose
  extracted wire is slower than the estimate (input slew 102 ps at
  ``clkbuf_leaf_7_clk``). Every register behind those gates is late.

::

  4    9.15   26.68   83.61  183.19 ^ clkbuf_leaf_9_clk/Y (BUFx8_ASAP7_75t_L)
  1    2.41   33.11   30.16  213.35 ^ u_opreg/g_register[5].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)

4 Sign-off
==========

The final stage streamed the GDS from this routed database, and the full
sign-off ran on it (``signoff run signoff/mxu.toml``, signoff 1.6d, 49
minutes on 2 cores beside other runs). 26 checks passed, and slack,
electrical and record failed. The figures were then written to
``runs/signoff.csv`` by a run with ``--record``.

::

  FAIL  electrical   fail slew/func/SS: 588 pins over; worst u_opreg/g_register[11].value_q[125]$_DFF_P_/SE 0.5061 ns (at most 0.32)
  FAIL  slack        fail hold/func/FF: -0.005 ns (at least 0), u_sched/row_trk[1]$_DFF_P_/QN to u_rowpath/m_trk[1]$_DFF_P_/D; 12 of 15281 endpoints miss
  PASS  ir           drop/VDD 0.58871 % (at most 3), 4.12 mV; drop/VSS 0.73443 % (at most 3), 5.14 mV
  PASS  drc, lvs, routing, grid, placement, macros, equiv, rtl, crossings, gatesim, bench, coverage, mutants, power, clocks, sdc
  figures: setup_slack_ns=0.000108 hold_slack_ns=-0.005 power_mw=39.305 cell_area_um2=8053.2 wire_length_um=6.7209e+05

Both misses stand in ``signoff/pending``. The own checks on the final
database passed: scan flush (16 chains, 7,096 flops, 0 wrong bits), SLVT
0.10% of 60,078 cells, and the clock check (insertion 360.1 ps at SS,
register skew 91.0 ps, worst tree slew 102.3 ps).

5 ECO, run r07
==============

``flow/eco.tcl`` read the routed database with its extracted wires. Repair
buffered the 66 nets over the slew limit (58 buffers, 9 resized cells),
resized one setup endpoint and added 156 hold buffers, touching 444 nets.
Its detailed route then stopped three times with DRT-1231 on pins of nets
that repair had not touched.

::

  [ERROR DRT-1231] Pin u_opreg/g_register\[1\].value_q\[69\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_store/g_entry\[0\].data_q\[194\]$_DFF_P_/D does not have access point

A site of padding on each new cell and a fresh pin access did not prevent
it. The stage now destroys the named net's wires and routes again, which
cleared each named pin, but each attempt costs about 20 minutes at 25 GB
and another pin failed. The run was stopped to leave room for the
sign-off record, so no ECO database exists yet.

5 Not done
==========

The ECO's detailed route has not finished. Destroying every signal wire
and routing again from the guides is the other way through DRT-1231, at
the cost of a full detailed route (about 90 minutes here).

The clock gates of the register file are not yet placed at their
registers, and the branch that feeds them has no non-default rule. Both
are the next change to the tree, since they cost about 40 ps of skew and
the hold misses above sit behind that skew.

The register file report stopped before its port slacks (doc/regfile.rst).
