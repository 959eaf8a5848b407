.. =============================================================================
.. cells.rst  Cell count of each unit after synthesis
.. =============================================================================

==========================
Cell Count After Synthesis
==========================

1 Runs
======

Both netlists were synthesized by ``make synth`` with the settings of
``flow/config.mk`` (slow corner, hierarchy kept, no adder map, ABC speed
script, LVT and RVT). Counts come from ``flow/cells.tcl`` and leave out the
four banks. Buffers include tie cells.

2 Cells by unit
===============

The NREG 12 run, on the RTL of commit 3e32bf2, holds the following cells.

=========== ======== ======= ====== ======== ==========
Unit        Cells    Flops   Gates  Buffers  Area (um2)
=========== ======== ======= ====== ======== ==========
u_array     16,797   946     25     860      2,082.9
u_opreg     18,773   3,072   12     2,594    2,525.4
u_sched     2,069    281     14     184      272.0
u_rowpath   5,862    353     1      645      654.8
u_fill      1,356    515     2      57       217.6
u_store     4,504    1,564   6      263      710.3
u_regs      1,289    245     7      118      171.4
glue        27       4       0      17       2.8
total       50,677   6,980   67     4,738    6,637.1
=========== ======== ======= ====== ======== ==========

An earlier run at NREG 8, on the RTL between commits 5545410 and 3e32bf2,
held the following cells.

=========== ======== ======= ====== ======== ==========
Unit        Cells    Flops   Gates  Buffers  Area (um2)
=========== ======== ======= ====== ======== ==========
u_array     16,678   946     25     849      2,062.6
u_opreg     11,925   2,048   8      1,357    1,639.6
u_sched     1,912    277     14     156      246.8
u_rowpath   5,849    353     1      634      662.3
u_fill      1,358    515     2      57       217.3
u_store     4,428    1,564   6      260      703.6
u_regs      1,170    245     7      98       161.4
glue        27       4       0      17       2.8
total       43,347   5,952   63     3,428    5,696.4
=========== ======== ======= ====== ======== ==========

3 Size parameter
================

Each operand register adds about 1,710 cells and 221 um2 to u_opreg, that
is 256 flops, one input of every read multiplexer and their buffers. At
NREG 12 the synthesized netlist holds 50,677 cells. Placement of that
netlist added tap and end cells (1,959) and port buffers (669) and removed
part of the synthesis buffers, which left 50,345 cells without taps and
52,304 with them, against the estimate of about 52,000.
