.. =============================================================================
.. interface.rst  Ports, ops and registers of the matrix engine
.. =============================================================================

=====================================
Andesite-MXU Interface Specification
=====================================

1 Overview
==========

The engine (level ``mxu``) takes decoded ops from the core's issue stage,
holds NREG operand registers of 256 bits, and accumulates outer products of
INT8 vectors into 32 tiles of 8x8 INT32 values. Operand data arrives as L2
fill beats and results leave as L2 store beats. Every accepted op returns one
completion, in acceptance order. A register port on its own clock gives an
enable bit and event counters.

NREG is a build parameter from 6 to 12. The released design is built with the
value given in the specification, section 3. Software can read it from
STATUS.

2 Ports
=======

Every port is sampled or driven at the rising edge of its clock. The table
lists them by interface.

=================== ====== ===== ========= ===============================================
Port                Dir    Width Clock     Function
=================== ====== ===== ========= ===============================================
clk                 in     1               compute clock, 1111 ps
rst_n               in     1     async     compute reset, active low
cfg_clk             in     1               configuration clock, 5 ns, asynchronous to clk
cfg_rst_n           in     1     async     configuration reset, active low
op_valid            in     1     clk       an op is offered
op_ready            out    1     clk       the op is accepted at an edge where both are high
op_data             in     40    clk       the op, section 3
cpl_valid           out    1     clk       one op has completed
cpl_tag             out    8     clk       the tag of the completed op
l2_fill_valid       in     1     clk       a fill beat is offered
l2_fill_ready       out    1     clk       the beat is taken at an edge where both are high
l2_fill_data        in     256   clk       fill beat
l2_store_valid      out    1     clk       a store beat is offered
l2_store_ready      in     1     clk       the beat is taken at an edge where both are high
l2_store_data       out    256   clk       store beat
reg_req             in     1     cfg_clk   register request, four-phase
reg_we              in     1     cfg_clk   1 for a write
reg_addr            in     12    cfg_clk   byte address
reg_wdata           in     32    cfg_clk   write data
reg_ack             out    1     cfg_clk   acknowledge, four-phase
reg_rdata           out    32    cfg_clk   read data, valid while reg_ack is high
scan_en             in     1     both      0 in functional mode, 1 in scan shift
scan_in             in     16    both      scan chain inputs
scan_out            out    16    both      scan chain outputs
=================== ====== ===== ========= ===============================================

The valid/ready interfaces follow the usual rules. A source holds valid and
data stable until the transfer. A sink may lower ready at any edge. The engine
never lowers l2_store_valid or changes l2_store_data before the transfer.
cpl_valid has no ready, so the core must take a completion in any cycle.
cpl_tag and l2_store_data are undefined while their valid is low.

3 Ops
=====

3.1 Encoding
------------

Each op is 40 bits. The fields are as follows.

======= ======== =============================================================
Bits    Field    Use
======= ======== =============================================================
2:0     opcode   1 OPA, 2 ZERO, 3 LOAD, 4 STORE, 5 MOVE. 0, 6 and 7 are reserved
10:3    tag      returned on cpl_tag
15:11   tile     accumulator tile, 0 to 31 (OPA, ZERO, row STORE, MOVE)
18:16   row      tile row, 0 to 7 (row STORE, MOVE)
22:19   ra       OPA: A register. LOAD, MOVE: destination. Register STORE: source
26:23   rb       OPA: B register
27      src      STORE only: 0 stores a tile row, 1 stores operand register ra
39:28   unused   ignored
======= ======== =============================================================

Fields that an op does not use are ignored. Tags need not be unique.

3.2 Data layout
---------------

An operand register holds eight groups of four signed 8-bit elements. Group g
is bits 32g+31 to 32g, and element k of a group is bits 8k+7 to 8k within it.
A tile row i holds eight INT32 accumulators, accumulator j at bits 32j+31 to
32j. A store beat, a fill beat and the row moved by MOVE use these layouts
unchanged.

3.3 Effects
-----------

The effect of each op is given below, with A and B the operand registers ra
and rb, and T the tile.

======== =====================================================================
Op       Effect
======== =====================================================================
OPA      T[i][j] = T[i][j] + sum over k of A.g[i].e[k] x B.g[j].e[k], for i
         and j from 0 to 7 and k from 0 to 3. Products and sums are signed,
         and the addition wraps modulo 2^32 without saturation
ZERO     every accumulator of T is set to 0
LOAD     register ra is written with the next fill beat
STORE    src 0: row ``row`` of T is sent as the next store beat.
         src 1: register ra is sent as the next store beat
MOVE     register ra is written with row ``row`` of T
reserved no state changes
======== =====================================================================

3.4 Illegal ops
---------------

An op with a reserved opcode, or one whose used register number (ra, and rb
for OPA) is NREG or more, is illegal. An illegal op completes normally and is
counted in OPCOUNT and ILLEGAL. Its effect is as follows, so that the L2
streams stay paired with the ops and no state changes.

* OPA: an out-of-range operand reads as zero, so the tile keeps its value.
* LOAD: exactly one fill beat is taken and discarded.
* Register STORE: exactly one store beat of zeros is sent.
* MOVE: no register changes.
* Reserved opcode: nothing happens beyond the completion.

3.5 Initial contents
--------------------

Tiles and operand registers have no reset. After power-up every tile row is
undefined until a ZERO writes it, and every operand register until a LOAD or
MOVE writes it. An OPA on an undefined row, or with an undefined operand,
leaves the row undefined, and a MOVE of an undefined row leaves its register
undefined. An illegal OPA leaves the tile unchanged, whatever its other
operand holds.

4 Ordering
==========

4.1 Ops and completions
-----------------------

Ops take effect as if executed one at a time in acceptance order. Each
accepted op gives exactly one completion. Completions are returned in
acceptance order, at most one per cycle. An op's completion is presented only
after its effect is final:

======== =====================================================================
Op       Completion comes after
======== =====================================================================
OPA      the last row of the tile has been written
ZERO     the last row of the tile has been written
LOAD     the register has been written
STORE    its beat has been transferred on the L2 store port
MOVE     the register has been written
reserved the op has left the op queue
======== =====================================================================

A completion of a STORE therefore means the data has left the engine. The
core may hand the stored data to a consumer once it sees the completion.

4.2 L2 streams
--------------

The L2 ports carry no tag. Every LOAD, legal or not, takes exactly one fill
beat, and LOADs take beats in acceptance order. Every STORE, legal or not,
sends exactly one store beat, and beats leave in the acceptance order of the
STOREs, whether they come from a tile row or a register. The L2 side pairs
beats with ops by this order alone.

A fill beat may arrive before its LOAD is accepted. Up to two beats are
buffered. Outside a compute reset, l2_fill_ready is high whenever a place is
free and low while both are full. Beats may be
offered with any delay after the LOAD, and l2_store_ready may stay low for any
time. Neither stall loses or reorders a beat, and once the stall ends every op
completes.

4.3 Cases that meet on one resource
-----------------------------------

The table gives the outcome wherever two requests meet on one row, register
or port. In each case the outcome is that of executing the ops one at a time
in acceptance order.

================================= =============================================
Case                              Outcome
================================= =============================================
OPA or ZERO on tile t, then STORE  the beat holds the row after the first op.
or MOVE of a row of t, back to     The row is forwarded from the write path if
back                               it has not reached the bank yet
Back-to-back OPAs on one tile      both accumulate; 8 cycles per OPA
Row read and row write of one      never at one edge. The engine inserts a
bank at one edge                   bubble and counts it in CONFLICT
MOVE r, then LOAD r                the LOAD's beat ends in r, even when the
                                   beat was buffered before the MOVE wrote
LOAD r, then MOVE r                the row ends in r
LOAD r while an older OPA reads r  the OPA uses the old value of r for every row
OPA reading r after LOAD r         the OPA uses the loaded value
Row STORE then register STORE,     beats leave in acceptance order
or the reverse, back to back
Illegal LOAD or register STORE     still takes or gives one beat in its place
among legal ones                   in the stream
Two register-port requests         impossible: the four-phase handshake
                                   allows one at a time
Counter write and counted event    the written value wins and the event is
at one edge                        lost (section 6.2)
ENABLE cleared while ops are       accepted ops complete; no op is accepted
outstanding                        after reg_ack for the write is seen high
================================= =============================================

5 Timing at the ports
=====================

The figures below hold with no stall at the ports.

================================================ ==============================
Figure                                           Value
================================================ ==============================
Ops accepted                                     one per cycle while op_ready
Op queue                                         4 ops
Ops accepted and not yet completed               at most 8
Edge of first row write into a bank, from the    6 cycles (limit 8)
edge that accepted an OPA or ZERO, when nothing
is ahead of it
Row-path rate                                    one row per cycle
OPA rate, back to back, also into one tile       one per 8 cycles
Row STOREs of one tile, store port ready         one beat per cycle
LOAD starts                                      at most one per 2 cycles
Store queue                                      6 beats
Fill buffer                                      2 beats
================================================ ==============================

op_ready is low while the op queue is full, while 8 ops are outstanding, in
every cycle that follows a cycle with ENABLE at 0, and during a compute reset.
The op port has no other stall. An op stops counting as outstanding in the
cycle in which cpl_valid presents its completion, so op_ready can be high in
that cycle. An op leaves the op queue when its first row is picked, and a
LOAD when it starts.

The row path picks one row per cycle in acceptance order, as the Andesite-MXU
Specification, section 4, gives. OPA and ZERO take eight row slots, also when
illegal, and STORE and MOVE take one. A reserved op and a MOVE to a register
number of NREG or more take no slot and no queue entry. A bubble is inserted,
and counted in CONFLICT, in each cycle in which the next row could otherwise
be picked and would read a bank that the row picked two edges before writes.
Reads are made by OPA rows, row STOREs and MOVEs, and writes by OPA and ZERO
rows.

6 Register port
===============

6.1 Handshake
-------------

The requester raises reg_req with reg_we, reg_addr and reg_wdata, and holds
all four until it sees reg_ack high. The engine performs the access in the
compute domain and raises reg_ack with reg_rdata valid. The requester lowers
reg_req, and the engine then lowers reg_ack. A new request may start once
reg_ack is low. A transfer takes about 4 cfg_clk cycles and 6 clk cycles
each way through the synchronizers.

6.2 Registers
-------------

Addresses are byte addresses of 32-bit registers, decoded on all 12 bits.
An address not in the table, including one with bits 1:0 not zero, reads 0
and ignores writes, and is still acknowledged.

======= ========= ====== ===== ================================================
Address Name      Access Reset Contents
======= ========= ====== ===== ================================================
0x000   CTRL      RW     0x1   bit 0 ENABLE. op_ready is low in every
                                cycle that follows a cycle with ENABLE at 0.
                                Other bits read 0
0x004   STATUS    RO           bit 0 BUSY: an accepted op has not completed.
                                Bits 11:8 NREG. Other bits read 0
0x008   OPCOUNT   RW     0     completions, illegal ones included
0x00C   ILLEGAL   RW     0     completions of illegal ops
0x010   CONFLICT  RW     0     cycles in which a bank conflict held the row
                                path
0x014   STALL     RW     0     cycles with ENABLE 1, op_valid 1 and op_ready 0
======= ========= ====== ===== ================================================

The counters are 32 bits and wrap modulo 2^32. A write sets a counter to the
written value. OPCOUNT and ILLEGAL count a completion at the clk edge that
takes it, and CONFLICT and STALL count a cycle at the edge after the one that
ends it. A read returns the count from before the edge at which the engine
performs it. A write sets the counter at that edge, and the event that the
counter would have counted at that edge is lost.

reg_rdata holds the data of the most recent read. A write, and a
configuration reset, leave it unchanged, except that a read answered at the
second ``cfg_clk`` edge that samples cfg_rst_n low may load it while its
acknowledge is withheld. It is undefined before the first read.

7 Resets
========

7.1 Reset pins
--------------

rst_n resets the compute domain and cfg_rst_n the configuration domain. Both
are asynchronous at the pins and pass a two-flop synchronizer in their own
domain. Each must stay low for at least 16 clk cycles and 8 cfg_clk cycles,
with both clocks running. These lengths clear the synchronizers, the
handshake in flight in the other domain and the pipelines.

A domain is in reset at every edge of its clock from the third that samples
its reset pin low to the second that samples it high, both included. While a
domain is in reset, none of its ports accepts a transfer: op_ready,
l2_fill_ready, l2_store_valid and cpl_valid are low in a compute reset, and
reg_ack is low in a configuration reset. At the first two edges that sample
the pin low, a transfer may still take place. An op or fill beat taken then is
discarded with the rest of the domain's state, and a completion, store beat or
acknowledge given then stands. The first transfer after a reset may take place
at the first edge after the reset ends at which the port's handshake allows
it.

7.2 Compute reset
-----------------

A compute reset returns the compute domain to idle. Every accepted op and
every buffered fill or store beat is discarded without completion. ENABLE
returns to 1 and the counters to 0.

Tiles and operand registers are not reset. Those that no discarded op writes
keep their contents. The destination of a discarded OPA, ZERO, LOAD or MOVE is
undefined until rewritten by ZERO, LOAD or MOVE. A discarded op must not be
reissued on an accumulating tile without a ZERO first.

A register-port request that is waiting, or that arrives, during a compute
reset completes after it, with the reset values. A request whose acknowledge
was already seen is never performed again.

7.3 Configuration reset
-----------------------

A configuration reset returns the register port to idle with reg_ack low, and
leaves the compute domain running. A write in flight is performed whole or not
at all. A read in flight is dropped.

7.4 Both resets
---------------

Both resets may be asserted together, in any order and overlap. The engine is
idle once both have ended.

8 Integration rules
===================

* The L2 side must be reset with the compute domain, or be idle, because a
  compute reset discards buffered beats and the L2 side pairs beats with ops
  by order alone. Idle means that every op issued to the block has completed,
  no fill beat has been sent ahead of its LOAD, and no op is issued from the
  fall of rst_n until the reset ends.
* cpl_valid must be taken in every cycle.
* scan_en must be 0 in functional mode.

9 Scan
======

scan_en at 1 puts the block in shift. Every scan flop then takes its SI input,
every clock gate is open, and both clocks run at 100 MHz. The chains and the
budgets of the scan ports in shift are given in the Andesite-MXU
Specification, sections 5.4 and 10.4. The capture edges of a test are given
with scan_en at 0.

9.1 Changing scan_en
--------------------

scan_en reaches the SE pin of every scan flop and clock gate through a buffer
tree that is not balanced with the clocks, so a change of scan_en is timed
against the clock edges on both sides of it. After the last
shift edge the tester must hold scan_en at 1 for at least the hold time below,
and scan_en must be at 0 for at least the setup time below before the capture
edge. The same times apply to the change back to shift, after the capture
edge and before the first shift edge. Times count at the block's pins, from
the edge at clk or cfg_clk to the change at scan_en.

The tester must meet the following times.

========================================== =========
Requirement                                Time
========================================== =========
scan_en stable before a capture edge       3.5 ns
scan_en stable after a shift edge          0.5 ns
========================================== =========

At least 4.0 ns must therefore pass between the last shift edge and the
capture edge, which one shift period allows. A capture edge one functional
period (1111 ps) after the last shift edge is not supported.

The requirement was derived on run r08, before the scan enable tree was
repaired, from the largest figure of that layout with 20% added and
rounded up to the next 0.5 ns. It stays as stated, since the repaired
tree needs far less. ``make check-scan-enable`` times scan_en from its pin
one corner at a time on the final layout, with its input delay counted from
the mean clock arrival. Before the capture edge, the figure is the slowest
path from scan_en to an SE pin, plus the pin's setup time and the setup
uncertainty, less the capture clock latency at the pin. After the shift
edge, it is the clock latency at the pin plus its hold time and the hold
uncertainty, less the fastest path from scan_en. Each figure is the worst
over the SE pins on that clock, and a negative figure means that scan_en
may change before the edge.

The table gives the figures on the final layout of run r16, which is not
yet signed off.

====================================== ======== ========== ==========
Figure                                 Clock    SS         FF
====================================== ======== ========== ==========
scan_en stable before the capture edge clk      257.7 ps   167.1 ps
scan_en stable before the capture edge cfg_clk  338.3 ps   212.6 ps
scan_en stable after the shift edge    clk      131.3 ps   98.7 ps
scan_en stable after the shift edge    cfg_clk  -102.9 ps  -61.8 ps
====================================== ======== ========== ==========

No SE pin is over the 320 ps slew limit (worst 146.4 ps at SS).
