.. =============================================================================
.. r01_size.rst  First synthesis and the choice of NREG
.. =============================================================================

==================================
Run r01: Size of the Register File
==================================

1 Run
=====

The first full synthesis was made with NREG 8 on the RTL of commit 3e32bf2's
parent line (``make synth``, slow corner, hierarchy kept). It held 43,347
cells, against the specification's estimate of about 52,000. The register
file was 11,925 cells and the array 16,678, well under their estimates of
17,000 and 21,000, because the AND-OR read multiplexers and the 8x8
multipliers map to fewer cells than the estimate assumed.

2 Decision
==========

Each operand register adds about 1,710 cells (256 flops, one input of each
read multiplexer and their buffers). The number that comes nearest 52,000
within the permitted range of 6 to 12 is therefore 12:

====== ========= ==============
NREG   Cells     From 52,000
====== ========= ==============
8      43,347    -8,653
10     46,767    -5,233
12     50,187    -1,813
====== ========= ==============

NREG was set to 12 in ``rtl/mxu.sv``. The synthesis that followed gave
50,677 cells, and after the select decoding of run r02, 52,920. The register
file region was planned for NREG 12 at no more than 60% local density, so the
floorplan needed no change of plan. The outline was then derived on the NREG
12 netlist with its scan flops, as section 7.1 of the specification requires.
