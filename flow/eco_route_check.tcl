# =============================================================================
# eco_route_check.tcl  Router's DRC check of a DEF of eco_route
# =============================================================================

set reports $::env(ECO_ROUTE_REPORTS)
set_thread_count $::env(ECO_ROUTE_THREADS)
foreach lef $::env(ECO_ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_CHECK_DEF)

# A window, in database units, when one is given
if {[info exists ::env(ECO_ROUTE_CHECK_BOX)]} {
  drt::check_drc -box $::env(ECO_ROUTE_CHECK_BOX) -output_file $::env(ECO_ROUTE_CHECK_REPORT)
} else {
  drt::check_drc -output_file $::env(ECO_ROUTE_CHECK_REPORT)
}
