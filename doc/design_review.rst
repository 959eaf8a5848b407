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
       with the compute domain or be idle (integration notes, section 2).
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
