# =============================================================================
# scan.tcl : top scan flops, before the core rows are placed
# =============================================================================

# The flops are replaced before the floorplan, so that placement and the
# cell area count the larger scan flops.
source [file join [file dirname [info script]] .. common scan.tcl]

scan_replace_flops $::env(SCAN_EXCLUDE)
scan_connect_clock_gates
