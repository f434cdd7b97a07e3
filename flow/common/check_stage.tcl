# =============================================================================
# check_stage.tcl : constraint, placement and supply checks on a stage
# =============================================================================

# Run by make in the flow's environment, on CHECK_STAGE's database. Every
# finding is counted, and any count above zero fails the run.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(CHECK_STAGE)
set failures {}

proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The flow itself reads the SDC as written back by the timer, which has
# already dropped any name that matched nothing, so the source file is read
# here afresh and every warning counts. From the clock tree on, it is read as
# with the tree built.
if { $stage ni {2_floorplan 3_place} } {
  set ::clock_tree_built 1
}
if { ![file exists $::env(FLOW_SDC_FILE)] } {
  fail "SDC $::env(FLOW_SDC_FILE) is missing"
} else {
  utl::teeStringBegin
  set status [catch { read_sdc $::env(FLOW_SDC_FILE) } message]
  set sdc_log [utl::teeStringEnd]
  if { $status } {
    fail "SDC read stopped: $message"
  }
  foreach line [split $sdc_log "\n"] {
    if { [regexp {WARNING|ERROR} $line] } {
      fail "SDC: [string trim $line]"
    }
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
if { $stage ne "2_floorplan" } {
  estimate_parasitics -placement
}

# Asynchronous inputs are bounded by set_max_delay and have no input delay,
# so that check is left out.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if { [regexp {\S} $line] } {
    fail "check_setup: [string trim $line]"
  }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
    [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name lies outside the die"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
      [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "Macros: [llength $macros]"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
if { $stage ne "2_floorplan" } {
  if { [catch { check_placement -verbose } message] } {
    fail "check_placement: $message"
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set supply_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supply_nets $net
  }
}
if { [llength $supply_nets] != 2 } {
  fail "expected one power and one ground net, found [llength $supply_nets]"
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne $type } {
      incr unconnected
      if { $unconnected <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $unconnected > 10 } {
  fail "[expr { $unconnected - 10 }] more unconnected supply pins"
}

foreach net $supply_nets {
  set name [$net getName]
  if { ![llength [$net getBTerms]] } {
    fail "supply $name has no block pin"
  }
  # Unplaced cells reach no rail, so the grid is traced once cells are placed.
  if { $stage ne "2_floorplan" && [catch { check_power_grid -net $name } message] } {
    fail "check_power_grid $name: $message"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if { [llength $failures] } {
  error "$stage: [llength $failures] check failures"
}
puts "$stage: constraints, macros, placement and supplies clean"
