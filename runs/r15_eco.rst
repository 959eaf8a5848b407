.. =============================================================================
.. r15_eco.rst  Late spare flops and the ECO stage on r14's route
.. =============================================================================

==========================================================
Run r15: Late Spare Flops and the ECO Stage on r14's Route
==========================================================

1 Runs
======

This record covers the session of 2026-12-26 to 27. Run r15 is
``make final views regfile`` on run r14's build folder, whose stages up
to the detailed route were valid for the files of each commit below (their
inputs did not change), so only the ECO stage and those after it ran.

* r15a and r15b: the ECO stage of 8c3e86a and a763ace, with the scratch
  session of ``eco_route`` capped in its passes (section 3). Both stopped.
* r15c: the ECO stage of de0f603, whose markers release only the held
  nets they name. Stopped after three rounds (section 3).
* r15: the ECO stage of c8434a5, with no repair margin, and the stages
  after it (section 4).
* t15: the tree and global route stages with the spare flop fix of
  section 2, on r14's placement, in a scratch checkout (section 2).

Every timing figure rests on the bank's typical-only Liberty view, so each
slack is an estimate.

2 Late spare flops
==================

Run r14's register skew of 56.7 ps at SS came from two spare flops. A
query of the clock arrival at every ``clk`` register on r14's routed
database and its SPEF gave:

::

  spare_opreg_5_flop/CLK                       325.0  204.5  clock_delay_net10351  fo 3  len 37.9  slew 80.8  drv clock_delay10367/BUFx4_ASAP7_75t_L
  spare_opreg_7_flop/CLK                       315.4  195.4  clock_delay_net10351  fo 3  len 37.9  slew 71.1  drv clock_delay10367/BUFx4_ASAP7_75t_L
  u_store/g_entry[1].data_q[243]$_DFF_P_/CLK   304.4  193.0  clknet_3_4__leaf_u_store/g_entry[1].u_gate/u_icg_part3_clock  fo 10  len 10.7  slew 13.7

(arrival at SS and FF in ps, net, pins, half-perimeter in um, slew at SS).
Without the two spares the skew is 304.4 - 268.3 = 36.1 ps. The gate
balance of the tree stage gives the ungated registers of a leaf net one
delay chain. On ``clknet_leaf_98_clk`` these were the two spare flops of the
operand register file, 32 um apart, and the chain's last BUFx4 drove both
over a wire that the detailed route took up to M7 (about 96 um on M5 to
M7), so they came 11 and 21 ps after every other register. The global
route had already shown it (371.6 ps against 357.8 ps for the latest
other register, on global-route wires), but the global route stage
printed no clock figures.

The balance now splits the ungated registers of a leaf net into clusters,
each register within 10 um of another in its cluster, and gives each
cluster its own chain (``flow/cts.tcl``). The global route stage prints
the clock and cell summary. Run t15, the tree and global route stages with
the fix on r14's placement (6 and 4 threads), against r14, on
global-route wires:

====================================== ============ ============
Figure                                 r14          t15
====================================== ============ ============
Balance groups, delay-chain groups     298, 92      313, 107
Delay buffers on ungated registers     276          319
Latest ``clk`` register at SS          371.6 ps     354.9 ps
Earliest ``clk`` register at SS        310.2 ps     312.4 ps
Skew over the ``clk`` registers, SS    61.4 ps      42.5 ps
Largest clock slew at a register, SS   84.0 ps      30.7 ps (tree stage)
Setup WNS at SS after repair           +5.3 ps      +6.4 ps
Hold WNS at FF after repair            +1.0 ps      +0.4 ps
====================================== ============ ============

The 43 more delay buffers are 4.3 um2. The route was not run on t15, so
its skew on extracted wires is not known; on r14 the extracted skew was
4.7 ps below the global route's figure. r15 below is built with r14's
tree, so its skew still carries the two spare flops.

3 ECO stage: eco_route on r14's route
=====================================

The ECO stage read setup +33.7 ps at SS and hold -0.6 ps at FF, one path
under zero: ``u_store/g_entry[0].data_q[162]`` QN to the SI pin of
``u_store/g_entry[0].data_q[254]``, with no cell between and the capture
clock 37.6 ps later through a different clock gate part. No flavour swap
applies to it, because flops stay LVT.

With the repair margins then in the stage (10% on slew and capacitance,
2 ps on hold), the repair inserted 8 buffers for slew and 10 hold buffers
and touched 36 nets, though the route stage's extraction had no slew or
capacitance miss. The runs of this session on those 36 nets:

====== ========================================= ===================================================
Run    Change to ``eco_route``                   Result
====== ========================================= ===================================================
r15a   scratch route ends at pass 6              pass 6 (stubborn tiles) still ran, 44 GB, killed
r15b   scratch route ends at pass 4              23 markers; 140 held nets within 0.2 um released;
                                                 round 2 left 5,357 markers after pass 0 and grew
                                                 to 44 GB in pass 1, killed
r15c   a marker releases the held nets it names  round 1: 23 markers, 26 nets released; round 2:
       or whose shapes touch its box             1,352 markers after pass 0, 32 after pass 4, more
                                                 released; round 3: 1,934 after pass 0 at 43 GB of
                                                 the machine's 47, stopped by hand
====== ========================================= ===================================================

In r15a and r15b the scratch session's failure made the stage fall back
to a route of the whole block, which was stopped by hand each time. After
r15a was stopped, its scratch session went on alone (a child of the
stopped stage) until the kernel ended it, and it took the tree test of
section 2 with it.

The markers of round 1 were shorts and end-of-line spacing on M2 and M3
between the new cells' nets and held wires over their pins, for example:

::

  violation type: Short
    srcs: net:net11782 obstruction:  obstruction:  obstruction:
    bbox = (122.9350, 140.7060) - (122.9720, 140.7240) on Layer M2

Every held net that the router must cross to reach a new pin in the
register file region has to be released, and each release adds nets that
cross more held wires there. The cause of the 36 nets was the repair
margins, not the layout. The stage now repairs to no margin beyond the
SDC's uncertainty, and calls ``repair_design`` only when the extracted
wires have a slew or capacitance miss (c8434a5).

4 Run r15
=========

The ECO stage of c8434a5 inserted one hold buffer and touched 2 nets.

::

  [INFO RSZ-0046] Found 1 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  eco: repair added or resized 1 cells
  eco: repair touched 2 nets
  eco_route: round 1, detailed route left 2 DRC markers
  eco_route: released for the next round: scan_enable_ports_0_84_out u_opreg/net11556
  eco_route: round 2, scratch session done at 687 s
  eco_route: round 2, detailed route left 0 DRC markers
  eco_route: held wires in the scratch session: 57790 nets, 0 differ
  eco_route: done at 1013 s, 5.72 GB peak
  eco: after repair, extracted: fast  setup WNS    265.0 ps TNS        0.0 ps, hold WNS      0.0 ps TNS        0.0 ps

The stage took 1,484 s. Its largest child process reached 40.7 GB: the
session that runs the router's check on a DEF of the whole block, not the
scratch route (5.7 GB in the main session). The final stage's own global
route of the layout left 0 overflow (784,742 um). The views stage wrote
every view; each of the 4,068 figures of the port timing comparison
passed, the largest difference 1.4 ps (clock to output of
``l2_store_data[109]`` at SS).

Sign-off of this layout (``signoff run signoff/mxu.toml -j 8 --record``,
30 minutes, with the views copied under ``views/``):

::

  PASS  rebuilt      7 of 7 items passed, 1 s
  PASS  electrical   13 of 13 items passed, 381 s
  PASS  slack        36 of 36 items passed, 391 s
  PASS  lvs          7 of 7 items passed, 457 s
  FAIL  clocks       14 of 16 items passed, 978 s
        fail slew/func/TT: 61.611 ps (at most 60), spare_opreg_5_flop/CLK; 1 of 7167 pins over
        fail slew/shift/TT: 61.611 ps (at most 60), spare_opreg_5_flop/CLK; 1 of 7167 pins over
  PASS  routing      6 of 6 items passed, 1178 s
  PASS  ir           2 of 2 items passed, 1217 s
  PASS  drc          3 of 3 items passed, 1640 s
  figures: ... power_mw=40.645 ... setup_slack_ns=0.033722 hold_slack_ns=4.5e-05 ...
  SIGNOFF FAIL mxu (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The one miss is the same spare flop as in section 2, its slew at the
typical corner, which the flow does not load. The swap stage now moves
the buffer that drives a register clock pin over 70 ps at SS one flavour
faster (30fe109): at SS the pin reads 1.31 times its typical slew, so
70 ps stands for about 53 ps at typical. A trial in a session of its own
on the swap stage's database took ``clock_delay10367`` from BUFx4 L to SL
and the pin from 80.8 to 72.8 ps at SS (to BUFx4f L instead: 78.1 ps). A
swap keeps the cell's outline and pins, so no wire changes.

The own checks on this layout:

=========================== ======= ===================================================
Check                       Result  Figures
=========================== ======= ===================================================
``make check-floorplan``    PASS    utilization 55.97%, opreg region 48.3%, 568 spares
``make check-latency``      PASS    6 cycles idle OPA, 8 cycles between first rows
``make check-reset-x``      PASS    no unknown control output
``make check-scan``         PASS    16 chains, 7,096 flops, 30,360 bits, 0 wrong
``make check-vt``           PASS    SLVT 0.06% of 56,913 cells
``make check-clock``        FAIL    clk register skew 60.2 ps at SS (limit 40), 37.5 ps
                                    at FF; insertion 346.9 ps at SS, 217.8 ps at FF;
                                    worst tree slew 80.8 ps at SS
``make check-scan-enable``  PASS    7,304 SE pins reached, 71 spare SE pins tied low,
                                    0 over 320 ps, worst 149.9 ps at SS
=========================== ======= ===================================================

``make check-clock`` reads 60.2 ps where the route stage's summary read
56.7 ps, since it takes the late edge of each register where the summary
takes the mean of the early and late arrival.

4.1 Clock slew swap
-------------------

The swap stage of 30fe109, run on the same ECO database, moved one cell:

::

  clock slew: spare_opreg_5_flop/CLK 72.8 ps at SS, driver clock_delay10367 to BUFx4_ASAP7_75t_SL
  swapped clock_delay10367: BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL

(the line gives the slew after the swap; 65eb1aa logs it before and
after). Setup and hold did not move (+33.7 ps at SS, 0.0 ps at FF on the
flow's extraction). ``make check-clock`` then read 51.7 ps of register
skew at SS and 34.9 ps at FF, insertion 338.5 ps and 215.2 ps, and still
failed on the 40 ps budget; ``make check-scan``, ``check-vt`` and
``check-scan-enable`` passed again.

A second sign-off, started with the views of the first layout copied
under ``views/``, was stopped after 15 minutes: its ``rebuilt`` group
failed on 5 of 7 views, whose comparison copies still carried the header
of the views committed before. Its ``clocks`` group passed 16 of 16 with
the swap. The views were then built again from a clean checkout of
65eb1aa, whose files differ from 30fe109 only in that log line and in
``signoff/pending``, and the layout was signed off again (section 4.2).

5 Metal-only change on the final layout
=======================================

``make eco-metal`` with ``eco/cpl_tag_invert.tcl`` (invert ``cpl_tag[0]``
at its port through the nearest spare inverter) ran on a copy of r15's
final layout. Its first two tries stopped at once: spare cells are
dont_touch, and so are their tie nets.

::

  [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_control_0_inv
  [ERROR ODB-0372] Attempt to disconnect iterm spare_control_0_inv/A of dont_touch net spare_control_0_low

The flow now lifts dont_touch from the spare it takes, and from a tie net
for the disconnect only (58c4ee8). A third try, beside sign-off, routed
the change and then lost its check session to the kernel at 39.7 GB. The
fourth, beside the views stage only, ran to the end in 767 s (41.0 GB
peak, in the check of the block):

::

  eco_metal: spare_control_0_inv taken, 10.5 um from output9884
  eco_metal: cpl_tag_invert.tcl changed 3 nets: {cpl_tag[0]} spare_control_0_low eco_cpl_tag_0
  eco_route: round 1, detailed route left 0 DRC markers
  eco_route: held wires in the scratch session: 57792 nets, 0 differ
  eco_route: round 1, check of the block: 0 markers on changed nets, 986 on others
  eco_metal: 0 unchanged nets routed again with them:
  eco_metal: after the change, extracted: slow  setup WNS     33.7 ps TNS        0.0 ps, hold WNS      6.0 ps TNS        0.0 ps
  check_base: 366195 instances, 57795 routed nets, 3 named nets rewired
  check_base: base layers unchanged

The 986 markers on other nets are the check's own on the untouched block
(ECO runbook, section 3.1).

The change was then signed off on its frozen items and its netlist
(``signoff run signoff/mxu.toml -D layout=eco_metal --only frozen,gatesim
-j 2``, which ``make signoff-eco-metal`` now runs, with the ``[frozen]``
table of the sign-off configuration against the final layout). The base layers,
ports, pins, placement and clock tree are unchanged, and M7 and the layers
above carry no change. (The ``[frozen]`` table has since moved to
``signoff/mxu_eco.toml``, because sign-off stops with an error on a
``[frozen]`` table whose start is the judged layout itself, which the
block's own run then met; runs/r16_release.rst, section 7.) The testbench
sees the inverted bit in every test:

::

  PASS  frozen       13 of 13 items passed, 236 s
  FAIL  gatesim      11 of 22 items passed, 537 s
        fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 73.726 ns, cycle 67: completion tag 76, expected 77
        fail final/test=ops: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 77.059 ns, cycle 70: completion tag 69, expected 68
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The eleven runs on the synthesized netlist pass and the eleven on the
changed layout fail, each at the first completion, with the tag's lowest
bit inverted. A change meant for release would carry its RTL and bench
patch in ``eco/``, against which the netlist then passes. A first try of
the table froze M1 to M7, which the change must rewire, and failed on
its new vias on M1 to M6.

A GDS of the changed copy was then streamed (``eco/stream_gds.tcl``, 1
minute), and the layout, rule and timing checks ran on it (``signoff run
signoff/mxu.toml -D layout=eco_metal --only
drc,lvs,routing,antenna,slack,electrical -j 4``, 33 minutes, beside the
detailed route of run r16):

::

  PASS  lvs          7 of 7 items passed, 281 s
  PASS  electrical   13 of 13 items passed, 1132 s
  PASS  slack        36 of 36 items passed, 1133 s
  PASS  routing      6 of 6 items passed, 1134 s
  PASS  drc          3 of 3 items passed, 1963 s
        note: the deck ran on 52 of the die's 256 windows; --seed draws others
  figures: wire_length_um=6.6976e+05 period_ns=1.111 setup_slack_ns=0.033722 hold_slack_ns=4.5e-05

The DRC deck's windows are a sample that the change does not choose, so
the change's own area may lie outside them. Power and IR drop of the
change were not judged. The released layout stays as built.

4.2 Sign-off
------------

Sign-off of the layout with the swap and the views of 65eb1aa
(``signoff run signoff/mxu.toml -j 12 --record``, 18.5 minutes):

::

  PASS  rebuilt      7 of 7 items passed, 1 s
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed, 735 s
  PASS  gatesim      22 of 22 items passed, 1017 s
  PASS  ir           2 of 2 items passed, 1102 s
  figures: ... power_mw=40.645 ... setup_slack_ns=0.033722 hold_slack_ns=4.5e-05 ...
  SIGNOFF PASS mxu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures are in ``runs/signoff.csv``. Port skew at SS was 17.6 ps on
clk (limit 55.6 ps) and 68.6 ps on cfg_clk (limit 250 ps), and IR drop
0.72% on VDD and 0.74% on VSS. Hold at FF is +0.045 ps, with no margin:
the ECO stage repairs to zero and the flow's extraction read 0.0 ps.

The block is not signed off on r15. ``make check-clock`` fails at
51.7 ps, and r15 is not a layout that one ``make signoff`` built: its
stages up to the route are r14's, and its later stages ran in steps as
their scripts were mended.

6 Not run
=========

* The route of the tree of ad76744 (section 2), and with it any
  ``make signoff`` from an empty build folder with the current files.
* Power and IR sign-off of the metal-only change, and a DRC window
  chosen at the change.
* ``make hold-buffers`` on r15's final layout; the hold-buffer count
  (992) is the stage summary's count of cells named as hold buffers.
