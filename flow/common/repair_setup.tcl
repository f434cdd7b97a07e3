# =============================================================================
# repair_setup.tcl : setup repair before detailed placement
# =============================================================================

# The stock placement stage repairs slew, load and fanout only. Setup is
# repaired here too, so that the placed database is judged against the slack
# target before the clock tree is built.
estimate_parasitics -placement
repair_timing_helper -setup

# Buffers and resized cells from repair join the supply nets.
global_connect

report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 1
