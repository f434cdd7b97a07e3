# =============================================================================
# place.tcl : lane scan chains, after global placement
# =============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

# Sixteen wedges a chain keep most hops to a micron or two.
scan_stitch_chains $::env(SCAN_CHAINS) $::env(SCAN_EXCLUDE) 16
