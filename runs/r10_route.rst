.. =============================================================================
.. r10_route.rst  Closure run: trunk rule and the routed layout
.. =============================================================================

==========================================
Run r10: Trunk Rule and the Routed Layout
==========================================

1 Run
=====

Run r10 takes the placement of run r09 (files of c049fd0, whose placement
inputs are unchanged since) and builds the clock tree, global route and
detailed route again with the files of e6eb053 on 8 threads. The one change
is the trunk rule of the clock tree. The ECO stage was not run on it (section
4). Every timing figure rests on the bank's typical-only Liberty view, so
each slack is an estimate.

2 Cause of the slow detailed route of r09
=========================================

The detailed route of r09 left 41,835 markers after its first pass and
13,632 after its second, against 32,265 and 8,766 for the route of r06, and
each pass took about twice the CPU time. Its first-pass table showed two
things that the r06 route did not have: 876 rectangle-only markers on M4 to
M6, and 3.4 times the metal-spacing markers and 1.6 times the shorts on M4
to M6. Every routing layer of the kit is rectangle-only, and the 111
trunk nets had a rule of twice the width as well as twice the spacing. A
wide wire that meets a via or a pin at the default width cannot stay a
rectangle.

The rule now keeps the double spacing at the layers' own width. The tree
and global route are otherwise unchanged: the same 111 trunk nets, 822
hold buffers at the tree stage, and 0 overflow at global route.

The following table compares the first pass of the detailed route.

============================== ========== ========== ==========
Markers after pass 0           r06        r09        r10
============================== ========== ========== ==========
Total                          32,265     41,835     39,057
Rectangle-only, M4 to M6       0          876        0
Metal spacing, M4 to M6        807        2,717      1,755
Short, M4 to M6                1,157      1,832      1,713
CPU time of the pass           2.0 h      4.4 h      3.5 h
============================== ========== ========== ==========

3 Detailed route
================

The route converged to 0 markers in 17 passes, in 13,741 s of wall time,
22.9 CPU hours and 24.8 GB. For about the first 2.5 hours it shared the
machine with another detailed route of 20 to 24 GB, which slowed it.

============ ========= ========= ========= ========= ========= =========
Pass         0         1         2         3         4         5
============ ========= ========= ========= ========= ========= =========
r06          32,265    8,766     7,680     709       121       30
r10          39,057    11,092    9,526     2,353     1,379     997
============ ========= ========= ========= ========= ========= =========

From pass 6 on r10 read 775, 565, 463, 228, 53, 16, 7, 5, 5, 5 and 0.

The tail is one place. All 53 markers left after pass 10 lie between x =
124 and 149 um and y = 99 and 106 um, at the east end of the register file
region. A count of cell area in 10 um squares on the global-route database
shows the square at x = 130 to 140 um, y = 100 to 110 um at 76% (2,124
pins), the densest of the block, where no square of the r08 global route
passed 67%. It holds the register file's read multiplexers (86 AO22, 101
AO21, 60 AND2, 42 AND3 and 17 OR4 cells) and 19 BUFx16f clock buffers of
the register file's tree. The region as a whole is 48% full. Spreading
that square (cell padding or a lower target density for the read
multiplexers) is the next fix for routing time; it has not been tried.

4 Timing after the route
========================

The route stage reads the SDC before the extracted wires and so chose
another reference register for the port budgets. Read in the ECO's order,
wires first, the routed layout gives the following.

::

  eco: routed, extracted: slow  setup WNS     36.2 ps TNS        0.0 ps, hold WNS     -5.1 ps TNS       -9.4 ps
  eco: routed, extracted: fast  setup WNS    259.2 ps TNS        0.0 ps, hold WNS     -4.4 ps TNS       -8.9 ps

Every hold miss runs from an input port through its port buffer (BUFx2 at
LVT) to a register: two chains' scan-in ports at SS and FF, and the
register port's write data into ``u_regs/held_wdata`` at FF. The flavour
swaps that the ECO stage now runs first moved 10 cells (the port buffers to
RVT) and left one path.

::

  eco: hold round 1, 9 paths under zero at the fast corner
  eco: hold round 1 moved 10 cells, fast  setup WNS    259.2 ps TNS        0.0 ps, hold WNS     -1.6 ps TNS       -1.6 ps
  eco: after 10 swaps: slow  setup WNS     36.2 ps TNS        0.0 ps, hold WNS      9.6 ps TNS        0.0 ps
  eco: after 10 swaps: fast  setup WNS    259.2 ps TNS        0.0 ps, hold WNS     -1.6 ps TNS       -1.6 ps

That path has no cell left to slow, so the ECO stage would add a hold
buffer and, as committed, route the whole block again (about 2 hours). It
was not started, since it could not have ended in this session.

The clock figures of the routed layout, from the route stage's report:

========================================= ================= =================
Clock figure (routed, extracted)          SS                FF
========================================= ================= =================
``clk`` register skew                     50.8 ps           30.8 ps
``clk`` latest register arrival           314.9 ps          198.4 ps
Banks ahead of the ``clk`` mean           48.8 to 62.2 ps   29.0 to 36.8 ps
Largest clock slew at a register          30.8 ps
========================================= ================= =================

The skew at SS is over the specification's budget of 40 ps.

The cells are 56,564 without taps (7,892.5 um2), of which 929 are hold
buffers (130 per 1,000 of the 7,135 registers of ``clk`` and ``cfg_clk``,
under the budget of 300) and 1,474 are on clock nets. Utilization is 59.5%.

5 Overflow of the routed layout
===============================

The final stage's global route of the routed layout, which finding R-10
asks for, first read 0 overflow from 0 routed nets: the global router skips
nets that have wires. The stage now takes the wires out of its own copy
first. On the layout of section 4 with its 10 swaps, it routed 57,445 nets
with 0 overflow, at 50.5% usage on M2 and 50.2% on M3 and M4.

6 Next run
==========

The misses of section 4 follow from the port budgets. An input port's
minimum delay counts from the mean clock arrival, so its path loses hold
wherever extraction makes the capture register's clock later than the mean,
which no register-to-register path sees. The global-route stage therefore
repairs hold once more with the minimum input delay 6 ps lower, on
input-port paths only, and then reads the SDC again without it. Run r11
builds the block with that change, with the files of efc970a, by one
``make signoff`` from an empty build folder. Its placement and tree inputs
are those of this run, and its detailed route uses 14 threads.
