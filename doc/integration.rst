.. =============================================================================
.. integration.rst  Rules for placing the engine in the core
.. =============================================================================

==================================
Andesite-MXU Integration Notes
==================================

1 Placement
===========

The engine is one hard block, ``mxu``, placed once in each core. Its L2 fill
and store pins lie on the north edge and its decoded-op, completion, register
port, clock and reset pins on the west edge. Scan pins lie on the south edge.
The block uses M1 to M7 for signals. M8 and M9 above it belong to the core's
grid, and the block has no routing obstruction on them.

2 Resets
========

A compute reset (``rst_n``) discards every accepted op and every buffered
fill or store beat without completion. The L2 ports carry no tag and pair
beats with ops by order alone, so the L2 side must be reset together with the
compute domain, or be idle, with no fill beat owed to an accepted LOAD and no
store beat expected from an accepted STORE. Otherwise the beat streams stay
shifted against the ops until the next reset of both sides.

Each reset pin must be held low for at least 16 ``clk`` cycles and 8
``cfg_clk`` cycles, with both clocks running. The behaviour of each reset at
the ports is given in the interface specification, section 7.

A discarded op leaves its destination undefined. Software that reissues an
accumulation after a compute reset must clear the tile with ZERO first.

3 Power
=======

The block's supply pins are its VDD and VSS straps on M7, which run north to
south at a pitch of 10.8 um for each rail. The core's M8 straps are expected
to cross them at a pitch of 24 um for each rail, VDD from 12 um and VSS from
24 um above the block's core edge, with a via stack at every crossing. The
feed points are generated from the layout by ``scripts/power_sources.py``. The block's static IR analysis is fed at exactly those crossings,
and the block is designed for a drop of at most 2% of the supply per rail.
The remaining 1% of the 3% budget is left to the core's M8 and M9 grid and
its bumps. A coarser M8 pitch moves drop from the core's share into the
block's.

Each SRAM bank draws 3.5 mW at full rate.

4 Clocks
========

``clk`` is the L2 pipeline clock of 1.8 GHz divided by two, and the L2 ports
are timed on ``clk`` at the block boundary. ``cfg_clk`` is asynchronous to
``clk``. In scan shift both clocks run at 100 MHz with ``scan_en`` at 1.
