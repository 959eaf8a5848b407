.. =============================================================================
.. r14_release.rst  Open clock pin, trial sign-off of r13, rebuild from empty
.. =============================================================================

=====================================================================
Run r14: Open Clock Pin, Trial Sign-off of r13 and Rebuild from Empty
=====================================================================

1 Runs
======

This record covers three runs of the session of 2026-12-26.

* r13, continued: ``make signoff`` in r13's checkout (files of ba92d34,
  which differ from r13's 6a44e02 in documents only) resumed at the views
  stage and stopped there (section 2).
* r13p: r13's routed layout with the fault of section 2 mended by hand,
  taken through the ECO, flavour swap, final and views stages of 344b51d,
  then sign-off and the own checks, in a scratch checkout (section 3). It
  is a trial, not a layout the flow builds: it shows what sign-off finds
  on r13's layout once its clock gate is connected.
* r14: ``make signoff`` with the files of 344b51d from an empty build
  folder, started at 16:47 (section 4).

Every timing figure rests on the bank's typical-only Liberty view, so each
slack is an estimate.

2 Open clock pin
================

The views stage of r13 stopped while it traced the scan chains' clocks.

::

  views: chain 0 from scan_in[0] to scan_out[0] on clk, 467 flops, inverted
  views: chain 1 from scan_in[1] to scan_out[1] on clk, 468 flops, same
  Error: views.tcl, 434 invalid command name "NULL"

The CLK pin of the clock gate ``u_opreg/g_register[7].u_gate/u_icg`` was
on no net. A query of each stage's database found it on ``clk`` in the
placement and on no net from the tree stage on. A copy of the tree stage
with a probe after each step showed the pin on ``clk`` before
``clock_tree_synthesis`` and on no net right after it. The gate's 32
registers therefore had no clock in r12 and r13, and no timing report
showed it: an unclocked register has no setup or hold check. After the
tree, the pin lay on the same spot as the CLK pin of the gate of
register 5, which the builder had kept.

The tree stage now records every clock pin and its net before the tree,
and a pin that the builder leaves on no net goes on the leaf net of the
nearest pin that shared its net. The gate balance that follows measures
its registers like any other group's. A new check, ``check_clock_pins``
(``flow/clock_pins.tcl``), fails the tree and final stages on a clock pin
on no net or on an undriven net. It failed on r13's tree database and
passed on its placement:

::

  probe: clock pin u_opreg/g_register\[7\].u_gate/u_icg/CLK on no net
  Error: chk.tcl, 3 probe: 1 of 7379 clock pins open

The tree stage with the fix, rerun on r13's placement, wrote:

::

  u_opreg/g_register\[7\].u_gate/u_icg/CLK       was on clk        now on clknet_leaf_7_clk                        beside u_opreg/g_register\[5\].u_gate/u_icg, 0.0 um
  cts: 7379 clock pins connected

Its timing after repair is the same as r13's (+10.4 ps setup at SS,
-0.1 ps hold at FF on placement wires). Design review, fault C-1.

3 Trial sign-off of r13 with the pin mended (r13p)
==================================================

The CLK pin was put on ``clknet_leaf_7_clk`` (the net the fixed tree stage
chooses) in a copy of r13's routed database, and that net was handed to
the ECO stage of 344b51d as a marker net, so that ``eco_route`` routed it
again. The ECO stage added 7 cells, routed 16 nets in one round with
57,708 nets held and unchanged, and left the same 11 markers on
``u_store/net11701`` to sign-off's routing check; the stage took 1,528 s.
Extracted, it read setup +35.3 ps at SS, hold +6.4 ps at SS and +2.1 ps at
FF; the hold slack at SS fell from r13's +11.7 ps because the gate's 32
registers are now timed. The flavour swap changed 0 cells, and the final
stage's check passed (``final: 7379 clock pins connected``).

The views stage then ran to the end: 16 chains traced (15 on ``clk`` of
467 or 468 flops, chain 15 on ``cfg_clk`` with 83), and the port timing of
each model within 1.35 ps of the flat timing (2,034 figures at each
corner, 13 ports without an arc).

Sign-off (``signoff run signoff/mxu.toml -j 3``, 3,306 s beside r14's
route) read:

::

  SIGNOFF FAIL mxu (not signed off): 27 passed; failed: electrical, record; open: rebuilt; not applicable: frozen, antenna, levels, faults
  FAIL  electrical   13 of 14 items passed, 1428 s
          fail pending/slew/*: nothing fails under the pending row mxu:electrical:slew/*: remove the row
  FAIL  record       13 of 16 items passed, 0 s
          fail cell_area_um2: 7913.8, recorded as 8183.1 (within 164)
          fail power_mw: 40.663, recorded as 39.361 (within 0.787)
          fail wire_length_um: 6.647e+05, recorded as 6.8008e+05 (within 1.36e+04)
  OPEN  rebuilt      0 of 1 items passed, 0 s

Slack (36 items), routing (6, with the 11 markers left by the ECO
stage), DRC, LVS, IR, power, clocks, gate-level simulation and the rest
passed. What failed is bookkeeping: the pending slew row, under which
nothing fails any more, the recorded figures of r08, and the views, which
are not committed. The figures of r13p:

================================ ================================
Figure                           r13p sign-off
================================ ================================
Setup WNS at SS                  +35.3 ps
Hold WNS at FF                   +2.1 ps
Power, workload at TT            40.66 mW (macros 24.52 mW)
IR drop, VDD and VSS             0.72% and 0.74% (5.19 mV)
Cell area                        7,913.8 um2
Wire length                      664,699 um
Port skew at SS, clk             15.9 ps (at most 55.6 ps)
Port skew at SS, cfg_clk         68.5 ps (at most 250 ps)
Clock skew, sign-off's figure    76.1 ps
================================ ================================

Sign-off's report does not say over which clock pins its clock skew
figure of 76.1 ps is taken, and sets no limit on it; the specification's
budget is over the ``clk`` registers, which ``make check-clock`` measures
(section 3.1).

3.1 Own checks on r13p
----------------------

========================== ======================================================
Check                      r13p
========================== ======================================================
``make check-clock``       PASS: clk insertion 325.5 ps at SS, 206.1 ps at FF;
                           register skew 39.1 ps at SS and 25.5 ps at FF over
                           7,084 registers (budget 40 ps); cfg_clk skew 84.0 ps
                           at SS over 83 registers; 0 unclocked
``make check-scan``        PASS: 16 chains, 7,096 flops, 30,360 bits, 0 wrong
``make check-vt``          PASS: SLVT 0.08% of 56,843 cells
``make hold-buffers``      960 hold buffers, 941 of them on paths from input
                           ports (831 into registers behind the clock gate
                           ``u_fill/u_gate_spare`` and its three clones)
``make check-scan-enable`` FAIL as first run: 71 SE pins with no arrival from
                           scan_en; PASS after the fix below
========================== ======================================================

The skew of 39.1 ps is higher than r13's 33.0 ps, because the gate of
register 7 was hung on a leaf net by hand after the gate balance had run;
in r14 the balance measures it.

The 71 SE pins that ``check-scan-enable`` found unreached are the spare
flops', whose inputs are tied low by design (``flow/spares.tcl``); the
report counted them as scan pins. It now leaves out the SE pin of a
spare (``spare_*``) flop or clock gate and fails if that pin is not on a
net driven by a tie-low cell. On r13p it reads 7,304 SE pins reached, 71
spare SE pins tied low, 0 over the slew limit (worst 173.6 ps at SS),
PASS at both corners. On a copy of r13p with the SE pin of
``spare_datapath_1_flop`` moved onto ``scan_en`` it fails:

::

  FAIL: spare spare_datapath_1_flop/SE is not tied low
  FAIL: scan_en reaches 7305 endpoints, the netlist has 7304 SE pins
  FAIL: scan_en reaches 1 endpoints that are no SE pin, first spare_datapath_1_flop/SE

Before the fix, that copy stopped the report with a Tcl error in its
worst-pin table, since a pin that is no SE pin has no slew there; the
table now prints a dash for it.

The tester figures of the mode change, at SS, are 202.8 ps of setup and
132.6 ps of hold for the ``clk`` flops and 257.9 ps and 16.1 ps for the
``clk`` clock gates, inside the 3.5 ns and 0.5 ns that the interface
specification (section 9.1) asks of the tester; its table still gives
r08's figures, which the final layout of the release is to replace.

None of the r13p views or figures is committed as the block's: r13p is
r13's layout with a wire added by hand, and the views must come from a
layout that ``make signoff`` builds.

4 Run r14 from an empty build folder
====================================

``make signoff`` with the files of 344b51d, from an empty build folder, on
8 threads (the detailed route on 14). The stages before the route:

================ ============ ==========
Stage            Wall time    Largest
================ ============ ==========
Synthesis        142 s        0.4 GB
Scan swap        21 s         0.8 GB
Floorplan, grid  4 s          0.2 GB
Placement        1,070 s      2.5 GB
Tree             458 s        1.6 GB
Global route     1,319 s      2.8 GB
================ ============ ==========

The placement repeated r11's exactly (same summary figures), so the
placement stage is deterministic at 8 threads. The tree stage put the
same one pin on ``clknet_leaf_7_clk`` and passed its check. The global
route, with the layer adjustments of ``flow/layers.tcl`` (0.55 on M2, 0.35
on M3, 0.25 on M4, 0.10 on M5 to M7), read:

::

  grt: global route, before repair: slow  setup WNS    -48.4 ps TNS     -730.2 ps, hold WNS      9.9 ps TNS        0.0 ps
  grt: electrical round 1, 4 slew and capacitance misses
  grt: global route, after repair: slow  setup WNS      5.3 ps TNS        0.0 ps, hold WNS     18.9 ps TNS        0.0 ps
  grt: global route, after repair: fast  setup WNS    245.6 ps TNS        0.0 ps, hold WNS      1.0 ps TNS        0.0 ps
  grt: global route, after repair:  0 slew and capacitance misses

with 0 overflow and 784,244 um of global-route wire. The detailed route's
first pass left 27,699 markers in 33:49 (r13: 38,124 in 35:21).

4.1 Detailed route
------------------

The detailed route ended with 0 markers after pass 12, in 13,839 s (3.8
hours; r13: 21,879 s and 1 marker after pass 30) and 27.4 GB. The table
gives the markers after each pass.

====== ========= ========= ==========
Pass   r13       r14       r14 wall
====== ========= ========= ==========
0      38,124    27,699    33:49
1      11,060    6,757     49:18
2      9,757     5,724     37:17
3      2,259     1,250     27:08
4      1,177     479       10:33
5      886       244       6:46
6      730       105       6:01
7      672       95        7:13
8      650       87        13:35
9      571       25        9:55
10     376       9         3:30
11     172       9         3:47
12     134       0         13:08
====== ========= ========= ==========

The nine markers left at pass 10 lay in the same register file square
above bank 3 (x 130 to 140 um, y 100 to 110 um) as r13's tail, which the
layer adjustments shortened but did not remove. On the stage's own
extraction:

::

  route: detailed route, extracted: slow  setup WNS     33.7 ps TNS        0.0 ps, hold WNS     13.9 ps TNS        0.0 ps
  route: detailed route, extracted: fast  setup WNS    258.8 ps TNS        0.0 ps, hold WNS     -0.6 ps TNS       -0.6 ps
  clk     slow  mean arrival  290.3 ps, earliest  268.3 ps, latest  325.0 ps, skew  56.7 ps, 7084 registers
  clk     fast  mean arrival  183.2 ps, earliest  169.2 ps, latest  204.5 ps, skew  35.3 ps, 7084 registers
  largest clock slew at a register 80.8 ps (slow corner, spare_opreg_5_flop/CLK)
  cells 56912 without taps, 7919.7 um2, 1739 on clock nets, 991 hold buffers, SLVT 0.1%

The skew over the ``clk`` registers rose from r13's 33.0 ps to 56.7 ps at
SS, with the same tree (the tree stage's figures are r13's, 31.7 ps). The
latest clock pin is a spare flop's, ``spare_opreg_5_flop/CLK``, at
346.9 ps (rise, max) with 80.8 ps of slew, where r13's largest clock slew
at a register was 36.7 ps.

4.2 ECO stage: the scratch session ran out of memory
----------------------------------------------------

On the route stage's SPEF the ECO stage read setup +33.7 ps at SS and
hold -0.6 ps at FF, one hold path under zero. Its repair added or resized
18 cells and touched 36 nets (15 named under ``u_opreg``, 10 new nets,
``net11782`` to ``net11791``, that took no unit's name, and 11 others),
against 7 cells and 15 nets in r13. ``eco_route``'s scratch
session, which routes the touched nets with every other wire held as
fixed special wiring, left 521 markers after its first pass (r13's: 0),
then 53, 37, 29, 23 and 23, and in its sixth pass, the router's first
"stubborn tiles" pass, grew from 24 GB to 44.4 GB, when the kernel killed
it:

::

  Out of memory: Killed process 9596 (openroad.bin) total-vm:45200336kB, anon-rss:44369912kB
  eco: eco_route stopped: eco_route: the scratch session failed, see build/mxu/eco/reports/route/scratch.log
  eco: the whole block is routed again

Nothing else of the session's ran beside it. The stage then fell back, as
written, to destroying every wire and routing the whole block again, which
at r14's 3.8 hours of route could not end inside the session, so the run
was stopped there, 5 h 05 min after it started. The swap, final and views
stages, the register file report and sign-off did not run on r14.

What this shows for the next run:

* The scratch session has no bound on the router's passes or its memory;
  the first "stubborn tiles" pass of a window full of held special wiring
  took 20 GB more in under two minutes. A cap on its passes, so that it
  ends with its markers and ``eco_route`` judges them (releasing held
  nets that a marker names, ECO runbook section 3), would have stopped at
  23 markers and about 24 GB.
* The fallback to a full route doubles the stage's time for any failure of
  the scratch session, and makes ``make signoff`` from an empty build
  folder too long for one session whenever it is taken.
* Where the scratch session's markers and the repaired cells lie was not
  measured; the detailed route's own tail ran in the register file square
  above bank 3, and half of the touched nets are the register file's.

5 Not run
=========

The ECO, flavour swap, final and views stages of r14, its register file
report, sign-off and the own checks on its final layout. No view is
committed.
