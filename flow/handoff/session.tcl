# =============================================================================
# session.tcl : one level's routed database at one corner
# =============================================================================

# Sourced by the view writers, which run in the level's flow environment.
# Only the corner named in HANDOFF_CORNER is loaded, since a view written
# with several corners loaded gets the slow corner's clock-to-output.
set design  $::env(DESIGN_NAME)
set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)

# -----------------------------------------------------------------------------
# Libraries, layout and parasitics
# -----------------------------------------------------------------------------
suppress_message STA 1212
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# -----------------------------------------------------------------------------
# Mode constraints
# -----------------------------------------------------------------------------
# The mode file follows the level's own SDC, which reads SIGNOFF_MODE to
# leave out its flow-only constraints. The tree is built in a final
# database, so the clocks are propagated.
set ::SIGNOFF_MODE      $mode
set ::clock_tree_built  1

# The driving cells are kept aside and applied only when the caller asks,
# because write_timing_model counts a port's driving cell into every arc.
set driving_cells {}
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell { args } {
  lappend ::driving_cells $args
}
sta::redirect_string_begin
set read_error [catch {
  read_sdc $::env(HANDOFF_FLOW_SDC)
  read_sdc $::env(HANDOFF_MODE_SDC)
} message]
set messages [sta::redirect_string_end]
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# A constraint that reads with a warning would be missing from every view.
puts -nonewline $messages
if { $read_error } {
  error $message
}
if { [regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $messages] } {
  error "the $mode constraints of $design read with warnings"
}

if { ![llength $driving_cells] } {
  error "the $mode constraints of $design set no driving cell"
}

proc apply_driving_cells {} {
  foreach arguments $::driving_cells {
    set_driving_cell {*}$arguments
  }
}
