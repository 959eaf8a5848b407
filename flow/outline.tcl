# =============================================================================
# outline.tcl  Fixed die and core outline
# =============================================================================

# Derived by flow/floorplan.tcl on the NREG 12 scan netlist: 7,138.7 um2 of
# cells and 6,224.4 um2 of banks at 56% give a square core of 154.48 um. The
# core is 154.44 um a side, 572 rows and 2,860 sites, for 56.0%. The margin
# of 2.16 um puts the banks' M4 pins on M4 tracks.
set core_margin 2.16
set die_width   158.76
set die_height  158.76
