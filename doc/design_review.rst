.. =============================================================================
.. design_review.rst  Faults found in the plan and what covers them
.. =============================================================================

=============================
Andesite-MXU Design Review
=============================

1 Method
========

The plan was reviewed twice, each time by readers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it cycle by cycle and recomputed its budgets. Each fault below was
shown with a failing case, fixed in the specification, and is covered by a
testbench run, a model or a flow check. Testbench runs are named by their
``+test`` argument.

2 First review
==============

The faults of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A row STORE accepted at edge 0 and a register STORE at edge 1 on a
       lane of its own: the register beat reaches the port first, and the L2
       side, which has no tag, swaps the two.
     - high
     - Both STOREs use the row path, and a register STORE reads its register
       in the A stage, so beats enter the store queue in acceptance order.
     - ``hazards`` (both orders, back to back); Murphi message model
   * - DR-2
     - MOVE of a tile row to r1 at edge 0, LOAD r1 at edge 1 with its beat
       buffered. The LOAD writes r1 before the MOVE does, and r1 ends with
       the tile row.
     - medium
     - A pending-write bit per register. A LOAD or MOVE waits for every
       older write to its register.
     - ``hazards``; Murphi pipeline model
   * - DR-3
     - A LOAD to a register number of NREG or more completes without its
       fill beat, and every later LOAD takes the previous one's beat.
     - medium
     - Every LOAD and register STORE takes or gives exactly one beat, also
       when illegal.
     - ``ops`` (illegal LOADs and register STOREs among legal ones)
   * - DR-4
     - A compute reset meets a register read whose acknowledge is already on
       its way. After the reset the compute side still sees the request and
       performs the read again, tearing the read data.
     - medium
     - Held address, data and read data have no reset. Each reset lasts at
       least 16 ``clk`` and 8 ``cfg_clk`` cycles, which lets the
       configuration side lower its request first.
     - ``reset_sweep`` (each reset started at every ``clk`` offset of a
       register transfer), ``reset_both``
   * - DR-5
     - A compute reset clears a LOAD whose fill beat is still coming. The
       beat is taken after the reset by the next LOAD.
     - medium
     - A compute reset discards ops and beats. The L2 side must be reset
       with the compute domain or be idle (integration notes, section 6.2).
     - ``reset_compute`` (mid-traffic, with an access in the first cycle
       after the reset)
   * - DR-6
     - At 144 x 144 um the register file and the L2 port flops share a
       strip at 66% local density for NREG 8 and 92% for NREG 12.
     - high
     - The register file region spans the north band and is sized for NREG
       12 at no more than 60% local density.
     - ``scripts/check_floorplan.py`` (region density)
   * - DR-7
     - The area budget counted only the register file flops, so a 144 um
       square core came out at 59.5%, not 56%, before scan.
     - medium
     - Every flop is counted, and the outline is sized on the netlist with
       its scan flops.
     - ``scripts/check_floorplan.py`` (utilization and aspect ratio)
   * - DR-8
     - Feeding the IR analysis along the whole M7 straps hides the core
       grid's own drop, so the sum can pass 3%.
     - medium
     - The analysis is fed only where the core's M8 straps cross the M7
       straps, at the pitch in the integration notes, and the block is
       designed for 2%.
     - ``signoff`` ir with the feed points of ``signoff/mxu.power.toml``
       (not yet run on a routed block)
   * - DR-9
     - The plan said clocking the banks early costs the read path. It helps
       the read path and costs setup on write data and address.
     - low
     - Text corrected. Those paths have over 400 ps to spare.
     - ``signoff`` timing at the bank pins (not yet run)

3 Second review
===============

The second review worked further cases through the plan. Each held for the
plan as written and was fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-10
     - With tracker entries taken at start, younger LOADs overtake a STORE
       that waits for a store slot, fill the tracker, and can never complete
       ahead of it. The STORE can never start, and the engine hangs.
     - high
     - Tracker entries are allocated at acceptance, in order, and op_ready is
       low while the tracker is full.
     - ``stalls`` (full tracker of LOADs behind a held STORE); Murphi
       message model
   * - DR-11
     - A STORE that completes when its beat enters the store queue lets the
       core pass on data that is still inside the engine.
     - medium
     - A STORE completes only after its beat has been transferred.
     - ``stalls`` (store port held for 100 cycles)
   * - DR-12
     - A two-entry store queue with credits returned at transfer drains a
       tile at one row every three cycles, so a ZERO, 16 OPAs and 8 STOREs
       take 9.75 cycles per OPA.
     - medium
     - Six entries, which sustain one row STORE per cycle.
     - ``stalls`` (eight row STOREs in at most 10 cycles), ``workload``
   * - DR-13
     - The plan left tile contents after a compute reset open, so a reissued
       OPA accumulates twice in rows already written.
     - medium
     - Destinations of discarded ops are undefined until rewritten, and all
       other tiles and registers keep their contents.
     - ``reset_compute`` (untouched tiles and registers checked after the
       reset)
   * - DR-14
     - An OPA with an operand register number of NREG or more had no defined
       result.
     - low
     - The out-of-range operand reads as zero, so the tile keeps its value,
       and the op is counted as illegal and completes.
     - ``ops``

4 Review of the routed layout
=============================

The routed layout of run r08 was reviewed against the requirements, the
sign-off report and the layout pictures. Each finding below names what was
changed at its cause and the run or check that shows the result. Runs are
described in the run records (runs/).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - Slew was left to the ECO. ``scan_en`` (7,096 SE pins and every clock
       gate) and the register file's one-hot selects reached detailed
       routing unrepaired, and the ECO split them with buffers below the
       register file fence: 178 pins over 320 ps at SS, worst 793 ps.
     - high
     - A scan enable tree is built at placement, one branch per region with
       its buffers in the region of their loads. Slew and capacitance are
       repaired with 20% margin at placement and 15% on global-route wires,
       repeated after legalization until none is left, and detailed routing
       does not start otherwise. Every stage puts a new buffer in the
       region of its loads.
     - Run r09: 0 slew and capacitance misses on global-route wires before detailed routing (runs/r09_closure.rst, section 4)
   * - R-2
     - scan_en's arrival and slew at the SE pins were never reported,
       because sign-off holds it constant in each mode, and the tester's
       hold-off at the mode change was not stated.
     - medium
     - An own report times scan_en from its port at SS and FF, and the
       interface specification (section 9.1) states the hold-off.
     - ``make check-scan-enable``, interface specification, section 9.1
   * - R-3
     - The twelve register-file clock gates sat together at the west end of
       their region on one branch with no non-default rule. Register skew
       was 83.8 ps at SS.
     - medium
     - Clock gates are cloned and placed at their registers, the trunk has a
       double-spacing rule (double width was dropped after run r09, whose
       detailed route it slowed to half speed), and the specification (section 9)
       sets a skew budget of 40 ps. From run r12 the tree is built without
       the builder's insertion delay, whose delay buffers above five array
       gates made the late tail, and the ungated registers get delay
       buffers on their leaf nets to meet the gated branches.
     - ``make check-clock`` (fails above 40 ps); run r09: 49.6 ps at SS on estimated wires at the tree stage; run r12: 31.7 ps at SS and 20.1 ps at FF on estimated wires at the tree stage (runs/r12_tree.rst, section 2). On the final layout of run r15 the skew is over the budget because of two spare flops on one delay chain (fault C-2). On run r16's final layout, built from an empty build folder with the fix of C-2 and the swap stage's skew trim, ``make check-clock`` passes at 35.5 ps at SS and 27.6 ps at FF (runs/r16_release.rst, section 6); r16 has no sign-off result yet.
   * - R-4
     - 7,805 hold buffers, 12.7% of the cells, 1,407 of them from the last
       ECO. 6,110 sat on shift paths from QN to SI and 1,688 behind input
       ports.
     - medium
     - Scan chains follow clock gate parts. Hold is repaired with no
       margin beyond the SDC's 8 ps before routing, but for 6 ps on
       input-port paths at global route (their misses after extraction in
       run r10). The ECO stage repairs with no margin either, also when it
       routes the whole block again, and then relies on the swap stage's
       hold swaps. The specification (section 10.5) sets a hold-buffer
       budget.
     - ``make hold-buffers``, run r09: 823 hold buffers at the tree stage
   * - R-5
     - The ECO routed the whole block again (127 minutes, 28 GB), and it
       read the SDC before the SPEF, so its port budgets used the wrong
       reference register.
     - medium
     - The ECO reads the SPEF before the SDC (on the r08 input: 262 cells changed instead of 1,615). A plain incremental route stops with DRT-1231 at detailed-route window edges. A route of the changed nets with every other wire held as fixed special wiring (``eco_route``) serves the metal-only flow and, from 1b94c55, the ECO stage, which routes the whole block again only if it stops. On run r12's layout one round of 15 nets took 15.3 minutes and held every other wire, but the check of the block left 11 markers on one changed net. Those 11 are ``check_drc``'s own: it finds them on the scratch session's DEF too, where the router had passed the net, and it finds 1,078 markers on the route stage's block, where the router left 1. A bare ``check_drc`` reports false markers at its tiles' edges, which sign-off's routing check leaves out. The check now counts a marker that names changed nets only when a window check finds it on the block's DEF and not on the scratch DEF (runbook, section 3.1). In run r13 the ECO stage added 7 cells and routed 15 nets in one round, 1,467 s for the stage, with every other wire held, and sign-off passed that layout's routing check (run r13p). In run r14 the scratch session left 23 markers on 36 touched nets and ran out of memory (44 GB) in the router's first stubborn-tiles pass, and the stage fell back to a full route (runs/r14_release.rst, section 4.2). The scratch route now ends at pass 4, and its leftover markers release the held nets they name for the next round. The 36 nets came from repair margins (10% on slew, 2 ps on hold) with no slew miss and one hold miss of 0.6 ps; the repair now works to no margin beyond the SDC's uncertainty. In run r15 the stage added one hold buffer, routed 2 touched and 2 released nets in two rounds with every other wire held, and took 1,484 s; sign-off passed the layout's slack and routing checks (runs/r15_eco.rst).
     - ECO runbook (doc/eco.rst), sections 1.3 and 3
   * - R-6
     - The south end of the channel between the banks stood empty while the
       register file region was 64.6% full after routing and the most
       congested place on the map.
     - medium
     - The register file region is sized for the growth seen after routing
       at 55% and comes down into the channel between the bank columns, so
       the array moves south.
     - ``make check-floorplan`` (region density), run r09: 48.3% at placement
   * - R-7
     - No spare cells for metal-only changes after release.
     - medium
     - 71 groups of eight spare cells (flop, NAND2, NOR2, AOI22, OAI22,
       inverter, buffer and a tie-low cell), about 1% of the cell area,
       spread over the regions in proportion to their logic.
     - ``make check-floorplan`` (spare cells), run r09: 568 spare cells in 71 groups
   * - R-8
     - The run records gave no worst paths, no slew list by net class and
       no congestion map.
     - low
     - Each closure run records them, from ``scripts/worst_paths.py`` and
       ``scripts/slew_classes.py`` on the sign-off output.
     - runs/r09_closure.rst
   * - R-9
     - The mutant that sets ``row_zero`` on the follow-on rows of an OPA
       survived at seed 3, and sign-off's proof stopped undecided.
     - low
     - No fix: the mutant is equivalent at the ports, because every reader
       of the flag takes ``row_opa || row_zero`` of the same row. A
       k-induction proof of the scheduler and row path shows it, and the same
       proof fails on the mutant that clears the flag.
     - ``make prove-row-zero`` (about 6 minutes, outside CI)
   * - R-10
     - The global-route overflow figure came from r06, not from the final
       layout.
     - low
     - The final database's own global route gives the figure.
     - ``flow/final.tcl``, on the final layout of each run

5 Faults found in the closure runs
==================================

Faults that the closure runs found in the flow itself, after the review of
section 4.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - In runs r12 and r13 the tree builder took the CLK pin of the clock
       gate ``u_opreg/g_register[7].u_gate/u_icg`` off ``clk`` and put it on
       none of its leaf nets, so the gate's 32 registers had no clock from
       the tree stage on. No timing report shows an unclocked register, and
       the fault came to light only when the views stage of r13 traced the
       scan chains' clocks and stopped on the open pin. After the tree, the
       pin lay on the same spot as the CLK pin of the gate of register 5.
     - high
     - The tree stage records every clock pin and its net before the tree,
       and puts a pin the builder left on no net on the leaf net of the
       nearest pin that shared its net; the gate balance then sets its
       arrival like any other gate's. ``flow/clock_pins.tcl`` fails the
       tree and final stages on a clock pin on no net or on an undriven net.
     - ``check_clock_pins`` in the tree and final stages: fails on r13's
       tree database (1 of 7,379 pins open) and passes on run r14's
       (1 pin put on ``clknet_leaf_7_clk``, 7,379 connected)
   * - C-2
     - In run r14 the skew over the ``clk`` registers was 56.7 ps at SS
       after the route, over the 40 ps budget. The gate balance gives the
       ungated registers of a leaf net one delay chain, and on
       ``clknet_leaf_98_clk`` these were two spare flops 32 um apart. The
       chain's last BUFx4 drove both over a wire that the route took up to
       M7, with 80.8 ps of slew, so they came 11 and 21 ps after every
       other register. Without them the skew was 36.1 ps.
     - medium
     - The balance splits the ungated registers of a leaf net into
       clusters, each register within 10 um of another in its cluster,
       and gives each cluster its own chain. The global route stage
       prints the clock summary, where the late spares already showed.
       After the route, the swap stage trims a late-edge skew over the
       budget by clock buffer flavour swaps, which change no wire.
     - Run t15 (tree and global route on r14's placement): skew 42.5 ps
       at SS on global-route wires against r14's 61.4 ps (runs/r15_eco.rst,
       section 2). Run r16, from an empty build folder: largest clock slew
       at a register 29.8 ps after the route (r14: 80.8 ps), skew 45.5 ps
       before and 35.5 ps after the trim (70 swaps), and ``make
       check-clock`` passes at 35.5 ps on the final layout
       (runs/r16_release.rst, sections 5 and 6).
