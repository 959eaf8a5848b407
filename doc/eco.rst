.. =============================================================================
.. eco.rst  Timing ECO stage and metal-only changes
.. =============================================================================

=========================
Andesite-MXU ECO Runbook
=========================

1 ECO Stage
===========

The ECO stage (``make eco``, ``flow/eco.tcl``) repairs the routed block on
its extracted wires. It reads the route stage's database and SPEF, repairs
slew, capacitance, setup and hold, and legalizes the new and resized cells
around cells that stay where they are. It then routes the touched nets
with every other wire held (``eco_route``, section 3). Should
``eco_route`` stop with an error, the stage destroys the wires of every
signal net and routes the whole block again on its global routes, as it
did up to ba7be7d (7,322 s at 8 threads and 28 GB in run r08). It then
runs the antenna check, places fill, extracts and writes
``build/mxu/eco/mxu.odb`` and ``mxu.spef`` for the flavour swap stage.

The route stage stops at pass 30 and keeps a database with markers. The
ECO stage reads that stage's marker report: signal nets named in a marker
count as touched and are routed again, and a layout with such markers is
never written unchanged.

Before it adds or resizes any cell, the stage tries threshold-voltage swaps
(``flow/flavour.tcl``), which keep each cell's outline and pins and so need
no routing. Cells on paths under 5 ps of setup at SS move one flavour
faster, and cells on paths under zero hold at FF one flavour slower where
their setup at SS keeps 25 ps. A layout that is clean after the swaps is
written with its routing as it was. Slew and capacitance misses always go
to the repair below, since a swap does not mend them. On the r08 route
input the swaps moved 2 cells and left the FF hold miss at -5.0 ps, so that
input still needs the repair.

A plain incremental route, with only the touched nets unrouted, was built
and run on a copy of the r08 input (sections 1.2 to 1.4) and stops with
DRT-1231 in its third pass. The stage therefore uses ``eco_route``, which
reads no old wire as a regular net.

Each corner's SPEF is read before the SDC. The SDC places the ``op_*`` port
budgets at the register whose clock arrival is nearest the mean, and it
picks that register from the arrivals known when it is read. Read first, it
saw only estimated clock wires and chose a register 46 ps earlier than
sign-off's (run r08). In that order the stage also reads the FF hold miss
on the r08 input as sign-off does (-5.0 ps), where the r08 run read -21.4 ps
and added 1,416 hold buffers.

1.1 Repair settings
-------------------

The stage repairs with the following settings.

================================= ============ ===============================================
Setting                           Value        Reason
================================= ============ ===============================================
Slew and capacitance repair       only on a    a repair buffer needs new wires in the densest
                                  miss         region (run r14: 8 buffers for no miss)
Setup margin                      none         flavour swaps of the swap stage mend the rest
Setup TNS repair                  100%         every failing endpoint
Hold margin                       none         only touched nets get new wires; a 2 ps margin
                                                turned one miss into 10 hold buffers (r14)
Padding, new and resized cells    1 site       room for neighbours' pin access
================================= ============ ===============================================

In run r15 the stage inserted one hold buffer for the one miss (-0.6 ps at
FF) and touched 2 nets; sign-off read +0.045 ps of hold at FF on that
layout. A fallback full route relies on the swap stage's hold swaps, since
it changes every wire.

1.2 Cells that stay, incremental version
----------------------------------------

Every cell that keeps its master is set LOCKED for legalization and PLACED
again after it, so only new and resized cells move. New cells join the
region of their loads (``join_regions``). The stage records the master,
location, orientation and status of every cell but fill before the repair,
and compares them after legalization and again after fill. Any difference
stops the stage. Fill is removed before the repair and placed again after
routing, so fill cells change names and sizes where new cells went.

1.3 Routing of the touched nets, incremental version
----------------------------------------------------

A net is touched when the set of its pins, their masters, locations or
orientations changes. Its wires are destroyed and it gets a global route
from the incremental global route. Every other net keeps its wires, with one
exception given below.

The detailed router's first pass works in windows of 7 GCells square
(3.99 um, from the GCell grid's origin). It stops with DRT-1231 (``Pin ...
does not have access point``) when it takes up an untouched net whose wire
meets a pin in one window while every access point of that pin lies in
another. Both pins named in run r07 are of that kind.

=================================================== ============== ============== ============================
Pin                                                 Window edge    Access point   Wire meets the pin at
=================================================== ============== ============== ============================
``u_opreg/g_register[1].value_q[69]$_DFF_P_/SE``    x = 51.870 um  x = 50.877 um  x = 51.849 to 51.902 um (M2)
``u_store/g_entry[0].data_q[194]$_DFF_P_/D``        x = 127.680 um x = 127.701 um x = 127.670 to 127.701 um (M2)
=================================================== ============== ============== ============================

The stage therefore also destroys the wires of every untouched net with a
pin whose own M1 to M3 wire reaches it inside a first-pass window that
holds none of the pin's access points, and routes those nets again on their
own global routes. Later passes shift their windows by whole GCells, and
the third pass stopped in the same way on the SI pin named below, whose
wire meets it at x = 116.850 um, the edge of a third-pass window, while its
access point lies at x = 116.757 um. Extending the rule to every GCell edge
would route 20,366 untouched nets again, a third of the block. The cause was found on a copy of the r08 ECO input (the routed
database of run r06 with its SPEF), repaired as the stage repairs it (262
cells changed, 500 nets touched), with the detailed route at 4 threads.

============================================ ====================================================
Experiment                                   Result
============================================ ====================================================
Untouched cells, before and after legalizing none moved or changed orientation or status
Route, only the touched nets unrouted        DRT-1231 on the ``value_q[69]`` SE pin at 50% of
                                             the first pass, as in run r07
Same, untouched nets without global routes   the same stop on the same pin at 50%
Same, window-edge nets unrouted as well      first two passes completed, DRT-1231 in the third
                                             on ``u_store/g_entry[2].data_q[168]$_DFF_P_/SI``
============================================ ====================================================

Moved cells, fill and stale pin access are ruled out as causes: no cell
moved, fill is absent during routing as it is in the route stage, and each
attempt ran in a session of its own, which computed pin access afresh.

Note that the first pass of the detailed route visits every window, however
few nets are unrouted. On this input it took 2.7 CPU hours, against 3.3 for
the first pass of the full route of run r08, and left about as many
violations (29,953, mostly shorts and end-of-line keep-outs on M2 and M3).
The second pass took another 2.7 CPU hours and left 3,739 violations,
against 3.7 CPU hours and 8,562 violations in the full route.

1.4 Figures
-----------

The following figures come from the run on the r08 ECO input described in
section 1.3. The stage ran as written up to the detailed route. The
detailed route ran on the same database in a session of its own and
stopped with DRT-1231 in its third pass after 104 minutes (22.8 GB peak),
so no figure after repair exists.

======================================== ======================================================
Figure                                   Value
======================================== ======================================================
SS before repair, extracted              setup +0.1 ps, hold +15.1 ps
FF before repair, extracted              setup +250.5 ps, hold -5.0 ps (TNS -20.5 ps)
Slew and capacitance misses before       607 (both corners)
Cells added or resized                   262 (178 slew buffers, 21 resized, 63 hold buffers)
Nets touched                             500
Untouched nets routed at window edges    3,873
Repair to global route                   219 s, 3.5 GB peak
Pin access                               6 min at 4 threads
First routing pass                       42 min at 4 threads, 21.1 GB peak, 29,953 violations
Second routing pass                      41 min, 22.3 GB peak, 3,739 violations
Third routing pass                       stopped at 50% by DRT-1231, 3,219 violations
Slack, DRC markers after repair          not measured
======================================== ======================================================

2 Metal-Only Changes
====================

A metal-only change (``flow/eco_metal.tcl``) rewires spare cells on the
final layout and changes nothing below the metal: no cell is added, removed
or moved, and fill stays as it is. The change is a short Tcl file under
``eco/``, named by ``ECO_PATCH``. The flow writes
``build/mxu/eco_metal/mxu.odb`` and ``mxu.spef`` and the list of nets that
received new wires, ``reports/changed_nets.txt``.

2.1 Spare cells
---------------

Spare cells are placed in groups in each region and named
``spare_<region>_<index>_<kind>``. Every input of a group is tied low by the
group's own ``TIELOx1`` cell, ``spare_<region>_<index>_tie``, and every
output is left open. A group holds the following kinds.

====== =============== =====================
Kind   Cell            Inputs
====== =============== =====================
flop   SDFHx1          CLK, D, SE, SI
nand   NAND2x1         A, B
nor    NOR2x1          A, B
aoi    AOI22x1         A1, A2, B1, B2
oai    OAI22x1         A1, A2, B1, B2
inv    INVx2           A
buf    BUFx4           A
====== =============== =====================

Layouts placed before spare cells existed get one group beside a named
instance from ``eco/spare_cells.tcl``, which clears the fill next to it,
legalizes the group there with every other cell locked, places fill again
and routes the tie net.

2.2 Change files
----------------

A change file is sourced by the flow with the final layout loaded. It may
use the block (``$block``), the odb commands and two procedures of the
flow.

===================== ==========================================================
Procedure             Action
===================== ==========================================================
``take_spare K CELL`` returns the unused spare of kind K nearest to instance CELL
``move_pin PIN NET``  moves an instance pin to NET, off a tie net if it was on one
===================== ==========================================================

A spare is unused while its output drives nothing. ``eco/cpl_tag_invert.tcl``
inverts ``cpl_tag[0]``. The port buffer (``output7780``) then drives a new
net, ``eco_cpl_tag_0``, into the nearest spare inverter, whose output drives
the port's net. The flow stops if the change adds or removes a cell.

Nets whose pins changed are routed by ``eco_route`` (section 3), which
holds the wires of every other signal net. Unchanged nets that the check of
the routed block names in a marker with a changed net are released and
routed too, and are listed with the changed nets. For ``cpl_tag[0]`` the
change touches three nets (``cpl_tag[0]``, ``eco_cpl_tag_0`` and the spare
group's tie net). The flow then runs the antenna check, extracts, reads
the SDC after the SPEF and reports timing at both corners. It stops on a
DRC marker or an antenna violation.

The earlier version of the flow routed the changed nets with a plain
detailed route and released unchanged nets with a pin across a window edge
(section 1.3). On a copy of r08's final layout with one spare group beside
``output7780`` it released 34 unchanged nets. It was not run to the end.

2.3 Base layer check
--------------------

``eco/check_base.tcl`` compares the layout after a change with the layout
before it. Every instance, fill included, must exist in both with the same
master, location, orientation and placement status, and no instance may be
added. Every net not named in the change's net list must keep its wire
exactly. Any difference fails the check, and so does a missing input.

::

  START_ODB=build/mxu/final/mxu.odb ECO_ODB=build/mxu/eco_metal/mxu.odb \
  ECO_NETS=build/mxu/eco_metal/reports/changed_nets.txt \
  openroad -no_init -exit eco/check_base.tcl

It was seen to fail on a copy of the routed database of run r06 in which
``output7780`` had been moved by one site, and to pass on the unchanged
database (365,592 instances, 61,456 routed nets, 12 s).

::

  check_base: changed: output7780 BUFx2_ASAP7_75t_L {2268 135540} R0 PLACED -> BUFx2_ASAP7_75t_L {2322 135540} R0 PLACED
  Error: check_base.tcl, 107 check_base: 1 differences outside the named nets

2.4 Sign-off of a change
------------------------

The configuration ``signoff/mxu_eco.toml`` judges a changed copy when it is
run with ``-D layout=eco_metal``. It is the block's configuration with a
``[frozen]`` table, which compares that copy with the
final layout: ports, pins and their order, the outline, the placement, the
clock tree and the base layers must be unchanged, and M7 to M9 with their
vias must carry no change. M7 holds the supply pins under the core's M8
straps, so a change that needs M7 is not metal-only in this sense and
needs a new power and IR sign-off. ``make signoff-eco-metal`` runs the
frozen items, the gate-level simulation of the changed netlist, and the
layout, rule and timing checks of the copy, whose GDS ``eco/stream_gds.tcl``
streams as the final stage streams the released layout.

A change meant for release carries its RTL change, and any bench change,
as a patch in ``eco/``. The demonstration change ``cpl_tag_invert.tcl`` has
neither, so the bench must fail on it, and it does (run r15, section 5 of
its record): every test on the changed netlist stops at its first
completion, with the tag's lowest bit inverted, while the frozen items pass.
On the same copy the DRC, LVS, routing, slack and electrical checks pass.
Sign-off's DRC runs the deck on a sample of windows (52 of 256 on this
copy), which the change does not choose, so the change's own area may lie
outside it. The router's check of the whole block in ``eco_route`` covers
the changed nets.

3 Route With Held Nets
======================

``eco_route`` (``flow/eco_route.tcl``) routes a given list of nets and
leaves every other signal net's wires exactly as they were. A stage sources
the file after its edits, with the block loaded and
``platform_dir`` set, and calls ``eco_route NETS REPORTS``. The routed
result is left in the loaded block, and the stage then goes on with fill,
extraction and ``write_db``. Supply nets in the list are left to the power
grid. ``flow/eco_metal.tcl`` and ``flow/eco.tcl`` call it. In the scratch
session the global route of the changed nets goes on through overflow
(``-allow_congestion``), because the held shapes take most tracks where
the block is dense and only its guides are used.

3.1 Steps
---------

The block is written as DEF and routed in a scratch session
(``flow/eco_route_scratch.tcl``) in the following steps.

=== ======================================================================
No. Step
=== ======================================================================
1   The held nets' wire shapes are recorded, with patch offsets taken from
    the DEF by ``scripts/def_patches.py``.
2   The scratch session reads the LEF files and the DEF. The named nets
    lose their wires. Every other routed signal net is made special, with
    its shapes as special wires, and each shape also becomes an obstruction.
3   ``global_route`` and ``detailed_route`` run on the named nets alone.
4   The held shapes after the route are compared with step 1, and the new
    wires are written as encoder operations.
5   The new wires are written into the loaded block by ``dbWireEncoder``.
6   The router's ``check_drc`` runs on a DEF of the block in a session of
    its own (``flow/eco_route_check.tcl``).
7   The held shapes and the new wires in the block are compared with
    steps 1 and 4.
=== ======================================================================

A DRC marker left by the router, a held shape that changed or a new wire
that differs from the scratch session's stops the procedure with an error.
Only the named nets' wires in the loaded block are changed, so its regions,
groups, non-default rules, dont_touch flags and supply nets stay as they
are.

``check_drc`` and the detailed router do not judge alike. On run r12's
routed block, as the route stage wrote it, the router's last pass left 1
marker and ``check_drc`` found 1,078 (643 end-of-line keep-out markers on
one net, 154 same-net spacing, 97 corner spacing between two nets and
others); on a DEF of it, 1,069. On the scratch session's own DEF,
``check_drc`` found the same 11 markers on ``u_store/net11701`` as on the
block after the copy, on a net that the router had just routed in that
session with no marker. A bare ``check_drc`` reports false markers at the
edges of its tiles (sign-off's routing check leaves those out), and the
tiles move with the window that it is given: on r12's scratch DEF a window
3 um wider than those 11 markers found none of them, and windows 5 and
8 um wider found all 11. Step 6 therefore sorts the markers that name a
changed net:

* A marker that also names a held net releases that net.
* A marker that names changed nets only is checked again in a window 5 um
  wider than the marker on each side (overlapping windows merged), on the
  block's DEF and on the scratch session's DEF, which holds the same wires
  of the changed nets. It counts when the block's window finds it and the
  scratch's does not. Otherwise it is written to ``check_only_markers.txt``
  and left to sign-off's check of the routing. A window takes 1 to 2
  minutes and 2 to 14 GB.

The sorting was run on r12's reports of the first round: 0 markers counted
and 11 left to sign-off, all 11 found on the scratch DEF too. On a copy of
that round's block DEF with two M2 pieces added to ``u_store/net11701``
7 nm apart, and the same-net spacing marker that a window check found
between them added to the report, that marker counted.

A marker of step 6 that counts releases the held signal nets that it
names. They are routed with the changed nets in the next round, and
are listed in ``released_nets.txt``. In the test runs every such marker was
a corner spacing violation, which the detailed router had not reported
against the special wires and obstructions. Three rounds are allowed. A
round whose markers on changed nets release no held net stops the
procedure at once, since the next round would route the same nets and
repeat them (run r12).

The scratch session's detailed route ends at pass 4. A marker it leaves
releases the held nets that the marker names, or, where it names only
obstructions, the held nets with a shape touching its box, and the next
round routes them with the changed nets, up to three rounds. Without the
bound, the router's first pass on stubborn tiles grew the session from 24
to 44 GB on run r14 (runs/r15_eco.rst, section 3).

3.2 Tool limits
---------------

The scratch session is needed because the detailed router in OpenROAD 26Q2
routes every regular net that it reads, and takes no list of nets.
``read_def -incremental`` updates only pins and components, so it cannot
bring the new wires back. The odb Tcl interface decodes every wire opcode,
but ``dbWireDecoder getRect`` takes reference arguments that Tcl cannot
pass and ``dbWire getShape`` returns an empty box for a patch. Patch offsets
therefore come from the DEF.

Note the following behaviour of the tools.

========================================== ===================================================
Behaviour                                  Handling
========================================== ===================================================
The global router ignores special wires    held shapes are also obstructions
A second ``check_drc`` in one session      the check runs in a session of its own
reports the first one's markers again
``addPoint`` with four arguments is not    the three-argument form, which takes the
callable from Tcl                          extension, is used
Held nets with wire branches (junctions)   rejected with an error (router output has none)
========================================== ===================================================

The obstructions stay through the detailed route. Without them, the
2-buffer change of section 3.3 took 23 s and 1.0 GB but released 2 held
nets, and the 50-buffer change left 14 markers on changed nets in the first
round and 3 in the second, against 1 and 0 with them.

3.3 Trial
---------

The procedure was tried outside the project on a small routed ASAP7 design
(about 700 cells), with changes of 2 and of 50 added buffers and one moved
pin. It left no marker on the changed nets and no held shape changed, and
the larger change released one held net for a second round. On a design of
that size it is not faster than a full route, since reading, pin access and
the obstructions dominate. The held-shape comparison was seen to fail on two
copies of a routed DEF with one held segment lengthened by 36 nm and one
patch made 9 nm taller. Both stopped with ``held wires changed in the
block``. It has not run on this block.

3.4 Estimate for the block
--------------------------

The cost of a change of about 100 nets on the block (56,000 cells, 57,000
nets) is estimated in the following table, from the trial and from the
runs of section 1.

============================= ================= =========================================
Part, 4 threads               Estimate          Basis
============================= ================= =========================================
DEF writes, patch lists,      5 to 10 min       21 us a shape in Tcl on the test design,
shape records                                   about 1.5 million held shapes, four passes
Obstructions                  about 1.5 million 8,000 to 11,000 for 400 nets on the test
                                                design
Pin access                    about 6 min       section 1.4
First routing pass            10 to 40 min      1.5 to 6 CPU-s a window on the test design
                                                and in section 1.3, 1,580 windows
``check_drc`` of the block    about 15 min      1.6 s on the test design scaled by area
                                                (343 times), one more pin access
One round                     0.5 to 1.5 hours  sum of the above
Peak memory                   not known         the first pass of section 1.4, which
                                                routed every net, reached 21.1 GB
============================= ================= =========================================

A second round, which the larger test change needed, doubles the time.
The estimate is of the same order as the full route of section 1 (7,322 s
at 8 threads), and its gain is that held wires stay exactly as they were.

4 Status
========

The following parts were run, on copies of run r08's databases unless noted.

=============================================== ===================================================
Part                                            Run
=============================================== ===================================================
ECO stage, repair to global route               yes, r08 input, see section 1.3
ECO stage, detailed route                       two passes clean of DRT-1231, stopped by it in
                                                the third
ECO stage, antennas, fill and extraction        not run
``eco/spare_cells.tcl`` up to the tie net route yes, on r08's final layout: 8 cells placed within
                                                6.7 um of ``output7780``, 94 fill cells cleared
``eco/spare_cells.tcl`` tie net route           not run
``flow/eco_metal.tcl`` up to the detailed route yes, on the spare cell copy above: 3 nets
                                                changed, 37 to route, base check passes
``flow/eco_metal.tcl`` detailed route onwards   not run
``flow/eco_metal.tcl``, no spare cells          yes, stops with no unused spare inverter
``eco/check_base.tcl``                          yes, fails on one moved cell and on a missing
                                                file, passes on an unchanged layout
``eco_route``                                   on a small design (section 3.3), and once on
                                                the block, below
``flow/eco.tcl`` with ``eco_route``             run r12's routed layout: 7 cells, 15 nets, one
                                                round in 15.3 min (scratch route 8.3 min,
                                                25.6 GB), no held wire changed; the check of
                                                the block left 11 markers on one changed net
                                                and 1,069 on unchanged nets, against the
                                                route stage's 1 (runs/r12_tree.rst, section 6);
                                                the sorting of section 3.1 was run afterwards
                                                on that round's reports only
``flow/eco.tcl`` with ``eco_route``, run r13    7 cells, 15 nets, one round; 0 markers counted,
                                                11 left to sign-off, no held wire changed;
                                                stage 1,467 s, ``eco_route`` 1,050 s
``flow/eco.tcl`` with ``eco_route``, run r14/15 36 nets from the margins: no round converged
                                                (23, 32 and 1,934 markers), scratch session
                                                up to 44 GB (runs/r15_eco.rst, section 3)
``flow/eco.tcl`` with ``eco_route``, run r15    1 hold buffer, 2 nets and 2 released, two
                                                rounds; stage 1,484 s; sign-off passed the
                                                layout's slack, routing and DRC groups
``flow/eco_metal.tcl`` with ``eco_route``       run r15's final layout, ``cpl_tag_invert.tcl``:
                                                spare inverter 10.5 um away, 3 nets routed
                                                in one round, 0 markers counted, no held wire
                                                changed, base layers unchanged; 767 s, 41 GB
                                                (runs/r15_eco.rst, section 5)
Sign-off of the metal-only change               frozen items pass (13 of 13); gate-level
                                                simulation fails in every test at the
                                                inverted tag bit, as it must; DRC, LVS,
                                                routing, slack (+33.7 ps SS, +0.045 ps FF)
                                                and electrical checks pass
=============================================== ===================================================

In run r15 the stage routed its one hold buffer's 2 nets and 2 released
nets in two rounds of ``eco_route`` with every other wire held, and
sign-off passed that layout's routing, DRC and slack groups, so the
incremental ECO route stands at sign-off (runs/r15_eco.rst). Its rounds
converge only on a small change: on r14's route, 36 nets in the register
file region did not converge in three rounds (section 1.1). The check of
the block in step 6 loads the whole block's DEF in the router and needs
about 40 GB, so nothing large may run beside it. The committed stage
still routes the whole block again when ``eco_route`` stops, which costs
about as long as the route stage. A metal-only change is signed off on
its frozen items, its netlist and the layout, rule and timing checks of
the changed copy; its power and IR drop are not judged again, since M7 and
the layers above stay as released.
