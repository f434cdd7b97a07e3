# =============================================================================
# lane_views.tcl : lane LEF and Liberty for the top, one corner a session
# =============================================================================

# Runs in the lane's flow environment. With several corners loaded, every
# view would get the slow corner's clock-to-output and hide hold misses at
# the top, so each session loads one corner only.
set corner $::env(LANE_VIEW_CORNER)
set stage $::env(LANE_VIEW_STAGE)
set views $::env(LANE_VIEW_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Constraints
# write_timing_model counts a port's driving cell into every arc, so the
# lane SDC is read with set_driving_cell turned off.
set tree_built [string match {[4-6]_*} $stage]
if { $tree_built } {
  set ::clock_tree_built 1
}
rename set_driving_cell lane_views_set_driving_cell
proc set_driving_cell { args } {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename lane_views_set_driving_cell set_driving_cell

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Views
# The model's clock tree path is always found on the clock nets as they are,
# and a top with ideal clocks subtracts it from the output arcs. Before the
# tree those nets are unbuffered and the arcs take ideal clocks, so a view of
# a placed lane leaves the clock tree path out.
proc drop_clock_tree_paths { path } {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set kept {}
  set in_group 0
  foreach line $lines {
    if { !$in_group && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line] } {
      set in_group 1
      set group {}
      set depth 0
    }
    if { !$in_group } {
      lappend kept $line
      continue
    }
    lappend group $line
    incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
    if { $depth == 0 } {
      set in_group 0
      if { ![regexp {_clock_tree_path} [join $group "\n"]] } {
        lappend kept {*}$group
      }
    }
  }

  set file [open $path w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}

source [file join [file dirname [info script]] .. common liberty_limits.tcl]

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name skeq_lane_$corner $views/skeq_lane_$corner.lib
if { !$tree_built } {
  drop_clock_tree_paths $views/skeq_lane_$corner.lib
}
limit_input_slew $views/skeq_lane_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/skeq_lane.lef
}
utl::info FLW 950 "Wrote the $corner view of skeq_lane from $stage."
