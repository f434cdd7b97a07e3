# =============================================================================
# flat_timing.tcl : setup and hold of the whole hierarchy
# =============================================================================

# Run in sta on the final netlists of both levels, with the top's SPEF and
# the lane's SPEF read for each copy, for one mode and corner set in the
# environment (see timing_setup.tcl). A mode in which no endpoint is timed
# fails, since it would pass with no path checked.

if {[catch {source [file join [file dirname [info script]] timing_setup.tcl]} error]} {
  puts "FAIL flat_timing: cannot run: $error"
  exit 1
}

set label "flat_timing $top $mode $corner"

# =============================================================================
# Endpoints
# =============================================================================

# Arrivals are searched on demand, and a slack query starts the search.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Each lane copy and the top's own logic count apart, so that a partition
# left untimed is seen behind the others.
set partitions [lmap copy $lane_copies {get_full_name $copy}]
set counts {}
foreach partition [concat $top $partitions] {
  dict set counts $partition {0 0}
}

set endpoints [sta::endpoints]
set setup_timed 0
set hold_timed 0
foreach pin $endpoints {
  set name [get_full_name $pin]
  set partition $top
  foreach copy $partitions {
    if {[string first $copy/ $name] == 0} {
      set partition $copy
      break
    }
  }
  set setup [timed [get_property $pin slack_max]]
  set hold  [timed [get_property $pin slack_min]]
  incr setup_timed $setup
  incr hold_timed  $hold
  lassign [dict get $counts $partition] partition_setup partition_hold
  dict set counts $partition [list [incr partition_setup $setup] [incr partition_hold $hold]]
}

set untimed {}
dict for {partition count} $counts {
  puts "  timed endpoints of $partition: [lindex $count 0] setup, [lindex $count 1] hold"
  if {[lindex $count 0] == 0 || [lindex $count 1] == 0} {
    lappend untimed $partition
  }
}

# =============================================================================
# Slack
# =============================================================================

proc picoseconds {seconds} {
  if {![timed $seconds]} {
    return none
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

set setup_wns [picoseconds [sta::worst_slack_cmd max]]
set setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
set hold_wns  [picoseconds [sta::worst_slack_cmd min]]
set hold_tns  [picoseconds [sta::total_negative_slack_cmd min]]

# =============================================================================
# Slew
# =============================================================================

# A lane view times its inputs with an ideal edge, so only this session sees
# the edge that a top net brings to a lane's first cell.
with_output_to_variable slews { report_check_types -max_slew -violators }
set slew_misses [regexp -all -line {\(VIOLATED\)\s*$} $slews]
set slew_worst ""
if {$slew_misses} {
  if {![regexp -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $slews -> pin limit slew]} {
    puts "FAIL $label: unread slew report: $slews"
    exit 1
  }
  set slew_worst " (worst [format %.1f $slew] ps against [format %.1f $limit] ps at $pin)"
}

set summary "setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps,\
  $slew_misses pins over their slew limit$slew_worst,\
  timed endpoints $setup_timed setup and $hold_timed hold of [llength $endpoints], parasitics $parasitics"

if {[llength $untimed]} {
  puts "FAIL $label: no timed endpoint for setup or hold in [join $untimed {, }], $summary"
  exit 1
}
if {$setup_wns eq "none" || $hold_wns eq "none"} {
  puts "FAIL $label: no worst slack, $summary"
  exit 1
}
if {$setup_wns < 0 || $hold_wns < 0 || $slew_misses} {
  puts "FAIL $label: $summary"
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
  exit 1
}
puts "PASS $label: $summary"
exit 0
