# =============================================================================
# scan.tcl : lane scan flops, before the core is sized
# =============================================================================

# The flops are replaced before the floorplan sizes the core, so that the
# core utilization counts the larger scan flops.
source [file join [file dirname [info script]] .. common scan.tcl]

scan_replace_flops $::env(SCAN_EXCLUDE)
scan_connect_clock_gates
