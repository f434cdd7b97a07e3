# =============================================================================
# eco.tcl : repair of the routed block on extracted parasitics
# =============================================================================

# Runs after detailed routing and before fill, as the routed database's ECO
# stage. The block is extracted with the kit's rules and timed as sign-off
# times it. Only what misses is repaired: slew and capacitance, then setup,
# then hold, and the block is then routed again on guides updated for the
# changed nets; a second round repairs the slew and capacitance of the new
# wires. Nothing is done when nothing misses. The block's own file
# sets eco_margins before sourcing this one.

set block [ord::get_db_block]
set ::eco_dir [file dirname [info script]]

# Extraction
# Extraction drops the router's patch wires from the database it runs on, so
# a written copy is extracted in a session of its own.
proc eco_extract { name } {
  set db $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  write_db $db
  set ::env(ECO_EXTRACT_DB) $db
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    [file join $::eco_dir eco_extract.tcl] >@ stdout 2>@ stderr
  file delete $db
  read_spef $spef
}

proc eco_figures { label } {
  set figures [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    setup [expr { [sta::worst_slack_cmd max] * 1e12 }] \
    hold [expr { [sta::worst_slack_cmd min] * 1e12 }]]
  utl::info FLW 960 "ECO $label: [dict get $figures slew] slew and\
    [dict get $figures capacitance] capacitance violations, worst setup\
    [format %.1f [dict get $figures setup]] ps, worst hold [format %.1f [dict get $figures hold]] ps."
  return $figures
}

# The constraints as the clock stage left them, with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
eco_extract 5_2_route_eco_before
set before [eco_figures before]

if { [dict get $before slew] == 0 && [dict get $before capacitance] == 0 &&
  [dict get $before setup] >= 0 && [dict get $before hold] >= 0 } {
  utl::info FLW 961 "ECO: nothing to repair."
  return
}

# Cells as routed, to find what a round adds, resizes or moves
proc eco_cells { } {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $placed
}

proc eco_changed { placed } {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name] } {
      lassign [dict get $placed $name] location master
      if { $location eq [$inst getLocation] && $master eq [[$inst getMaster] getName] } {
        continue
      }
    }
    incr changed
  }
  return $changed
}

# The detailed router reroutes every net in a new session's first pass and
# takes the old wires for obstacles, so every signal wire is removed and
# the block is routed again on the updated guides.
proc eco_route { round placed } {
  set block [ord::get_db_block]
  set destroyed 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 962 "ECO round $round: [eco_changed $placed] cells added, resized or moved,\
    $destroyed wires removed."
  global_route -end_incremental
  global_connect

  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco${round}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco${round}.log -verbose 1
  set drc_count [detailed_route_num_drvs]
  if { $drc_count > 0 } {
    utl::warn FLW 963 "ECO round $round: detailed routing ends with $drc_count violations."
  }
}

# The hand-instantiated root and synchronizer cells stay as they are.
source [file join $::eco_dir keep_cells.tcl]
keep_cells 1
unset_dont_use [get_lib_cells */HB*xp67*]

# Round 1: every class. Timing stays on the extracted parasitics, and the
# cells that repair adds start from their own pins' loads, so a repeater's
# own wire is not seen until the block is routed and extracted again.
set placed [eco_cells]
global_route -start_incremental
repair_clock_nets
repair_design -slew_margin [dict get $::eco_margins slew] \
  -cap_margin [dict get $::eco_margins capacitance]
repair_timing -setup -setup_margin [dict get $::eco_margins setup] -repair_tns 100
repair_timing -hold -setup_margin 0 -hold_margin [dict get $::eco_margins hold]
detailed_placement
check_placement -verbose
eco_route 1 $placed
eco_extract 5_2_route_eco_round1
set after [eco_figures "after round 1"]

# Round 2: slew and capacitance only, on the extraction of round 1's route,
# where the repeaters of round 1 and the hold buffers have their own wires.
# The first routed top had 3 slew misses before round 1 and 16 after it,
# all on nets that round 1 made. Hold is repaired again only where round 2's
# repair took it below zero.
if { [dict get $after slew] > 0 || [dict get $after capacitance] > 0 } {
  set placed [eco_cells]
  global_route -start_incremental
  repair_design -slew_margin [dict get $::eco_margins slew] \
    -cap_margin [dict get $::eco_margins capacitance]
  if { [sta::worst_slack_cmd min] < 0 } {
    repair_timing -hold -setup_margin 0 -hold_margin [dict get $::eco_margins hold]
  }
  detailed_placement
  check_placement -verbose
  eco_route 2 $placed
  eco_extract 5_2_route_eco_round2
  eco_figures "after round 2"
}
