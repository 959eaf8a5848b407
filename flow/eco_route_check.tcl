# =============================================================================
# eco_route_check.tcl  Router's DRC check of the block after eco_route
# =============================================================================

set reports $::env(ECO_ROUTE_REPORTS)
set_thread_count $::env(ECO_ROUTE_THREADS)
foreach lef $::env(ECO_ROUTE_LEFS) {
  read_lef $lef
}
read_def $reports/after.def

drt::check_drc -output_file $::env(ECO_ROUTE_CHECK_REPORT)
