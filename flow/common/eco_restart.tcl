# =============================================================================
# eco_restart.tcl : the ECO stage again on the saved detailed route
# =============================================================================

# The route stage saves its database before the ECO stage as
# 5_2_route_drt.odb. This reruns the block's ECO file on it and ends as the
# flow's detail_route.tcl does, so that a change to the stage needs no new
# detailed route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(POST_DETAIL_ROUTE_TCL)

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
