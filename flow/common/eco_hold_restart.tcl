# =============================================================================
# eco_hold_restart.tcl : the ECO stage's hold round on the route
# =============================================================================

# Runs the ECO stage's hold round (round 4) on the route stage's database,
# for a build whose route stage ran before that round was part of the
# stage. It reads the block's ECO file for its procedures and margins only,
# and ends as detail_route.tcl does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set ::eco_define_only 1
source $::env(POST_DETAIL_ROUTE_TCL)
source [file join $::eco_dir keep_cells.tcl]
keep_cells 1
eco_constraints
eco_extract 5_2_route_eco_hold_restart
set figures [eco_figures "before the hold round"]
if { [eco_hold_round_needed $figures] } {
  eco_hold_round 4
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
