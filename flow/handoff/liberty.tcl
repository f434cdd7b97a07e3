# =============================================================================
# liberty.tcl : timing model of one level, mode and corner
# =============================================================================

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. common liberty_limits.tcl]

# The model would carry any source latency of the clocks into its arcs.
set_clock_latency -source 0 [all_clocks]

set library [file rootname [file tail $::env(HANDOFF_LIB)]]
write_timing_model -library_name $library $::env(HANDOFF_LIB)
limit_input_slew $::env(HANDOFF_LIB)
utl::info FLW 951 "Wrote $library from [file tail $::env(HANDOFF_ODB)]."
