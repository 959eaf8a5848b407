# =============================================================================
# pdn.tcl  Taps and power grid
# =============================================================================

read_db build/mxu/floorplan/mxu.odb

# =============================================================================
# Taps
# =============================================================================

# Rows are cut 4.32 um from a bank's sides, which are its pin face and the
# core edge, and 1.08 um above and below. The free strip is the pin escape.
# Taps 25 um apart keep every cell within the 30 um that sign-off allows.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   4.32 \
  -halo_width_y   1.08

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# Rails on M1 and M2, straps on M5, M6 and M7. The block's supply pins are
# the M7 straps, where the core's M8 and M9 grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays put cuts 34 nm apart where the DRC deck wants
# 45, so the cut pitch is set to the 32 nm cut plus that spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# =============================================================================
# Bank grid
# =============================================================================

# Each bank's M4 supply rails are crossed by M5 straps that join the core's
# M6 straps above the bank.
define_pdn_grid -name bank -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen

file mkdir build/mxu/pdn
write_db build/mxu/pdn/mxu.odb
