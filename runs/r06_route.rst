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

  1    2.41   33.11   30.16  213.35 ^ u_opreg/g_register[5].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
  4    9.15   26.68   83.61  183.19 ^ clkbuf_leaf_9_clk/Y (BUFx8_ASAP7_75t_L)

4 ECO
=====

ECO

5 Not done
==========

The clock gates of the register file are not yet placed at their
registers, and the branch that feeds them has no non-default rule. Both
are the next change to the tree, since they cost about 40 ps of skew.
