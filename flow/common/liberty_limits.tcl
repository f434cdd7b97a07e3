# =============================================================================
# liberty_limits.tcl : input slew limit on a written timing model
# =============================================================================

# The model's input constraints are scalars taken with an ideal edge, so a
# slow edge at an input pin would be timed as a sharp one. Each input pin gets
# the kit's 320 ps input limit, so that the level above buffers any net that
# reaches a pin slower.
proc limit_input_slew { path {limit 320} } {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set kept {}
  set count 0
  foreach line $lines {
    lappend kept $line
    if { [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] } {
      lappend kept "${indent}max_transition : $limit;"
      incr count
    }
  }

  set file [open $path w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  if { $count == 0 } {
    utl::error FLW 952 "No input pin found in [file tail $path]."
  }
}

