# =============================================================================
# check_views.tcl : LEF and Liberty read back on a wrapper
# =============================================================================

# HANDOFF_LIBS pairs each corner with its Liberty view. The wrapper takes
# its ports from the level's netlist, so a port missing from a view, or one
# that the view adds, shows against the netlist.
set design  $::env(DESIGN_NAME)
set label   $::env(HANDOFF_LABEL)
set libs    $::env(HANDOFF_LIBS)
set count   0

proc fail { message } {
  global count
  incr count
  if { $count <= 50 } {
    puts "FAIL: $message"
  }
}

proc finish {} {
  global count label
  if { $count } {
    puts "FAIL check_views $label: $count findings"
    exit 1
  }
  puts "PASS check_views $label"
  exit 0
}

proc direction_of { port } {
  string map {bidirect inout tristate output} [sta::port_direction $port]
}

if { [catch {

# =============================================================================
# Read
# =============================================================================

suppress_message STA 1212
define_corners {*}[dict keys $libs]
dict for {corner lib} $libs {
  read_liberty -corner $corner $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_verilog $::env(HANDOFF_WRAPPER)
link_design ${design}_wrapper

# =============================================================================
# Ports
# =============================================================================

set netlist_ports {}
foreach port [get_ports *] {
  if { [$port is_bus] } {
    continue
  }
  dict set netlist_ports [get_full_name $port] [direction_of $port]
}
set inputs  [dict size [dict filter $netlist_ports value input]]
set outputs [dict size [dict filter $netlist_ports value output]]
puts "$label: $inputs inputs and $outputs outputs in the netlist"

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
set supply_names {}
set master [[ord::get_db] findMaster $design]
if { $master eq "NULL" } {
  fail "the LEF has no macro $design"
} else {
  if { [$master getType] ne "BLOCK" } {
    fail "macro $design is of class [$master getType], not BLOCK"
  }
  set lef_ports {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes 0
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
          incr shapes
          dict set layers [$layer getName] 1
        }
      }
    }
    if { !$shapes } {
      fail "LEF pin $name has no shape on a routing layer"
    }
    set type [$mterm getSigType]
    if { $type in {POWER GROUND} } {
      dict set supplies $type "$name on [join [dict keys $layers] {, }]"
      lappend supply_names $name
      continue
    }
    dict set lef_ports $name [string tolower [$mterm getIoType]]
  }
  foreach type {POWER GROUND} {
    if { ![dict exists $supplies $type] } {
      fail "the LEF has no [string tolower $type] pin"
    } else {
      puts "$label: [string tolower $type] pin [dict get $supplies $type]"
    }
  }
  dict for {name direction} $netlist_ports {
    if { ![dict exists $lef_ports $name] } {
      fail "LEF: no pin $name"
    } elseif { [dict get $lef_ports $name] ne $direction } {
      fail "LEF: $name is [dict get $lef_ports $name], the netlist has $direction"
    }
  }
  dict for {name direction} $lef_ports {
    if { ![dict exists $netlist_ports $name] } {
      fail "LEF: pin $name is not in the netlist"
    }
  }
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
      dict set blocked [$layer getName] 1
    }
  }
  if { ![dict size $blocked] } {
    fail "the LEF has no obstruction on a routing layer"
  }
  puts [format "%s: LEF %.3f x %.3f um, %d pins, obstructions on %s" $label \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
    [dict size $lef_ports] [join [dict keys $blocked] {, }]]
}

# -----------------------------------------------------------------------------
# Liberty, each corner's own cell
# -----------------------------------------------------------------------------
set clock_ports {}
dict for {corner lib} $libs {
  set file [open $lib]
  set header [read $file 4096]
  close $file
  if { ![regexp {library\s*\(\s*"?([^\s")]+)"?\s*\)} $header -> library] } {
    fail "$lib has no library name"
    continue
  }
  set cell [lindex [get_lib_cells -quiet $library/$design] 0]
  if { $cell eq {} } {
    fail "$lib has no cell $design"
    continue
  }

  set view_ports {}
  set ports [$cell liberty_port_iterator]
  while { [$ports has_next] } {
    set port [$ports next]
    set members [expr { [$port is_bus] ? [$port member_iterator] : {} }]
    set bits {}
    if { $members ne {} } {
      while { [$members has_next] } {
        lappend bits [$members next]
      }
      $members finish
    } else {
      set bits [list $port]
    }
    foreach bit $bits {
      set direction [get_property $bit direction]
      if { $direction in {power ground} || [$bit is_pwr_gnd] } {
        continue
      }
      dict set view_ports [get_name $bit] [string map {bidirect inout tristate output} $direction]
      if { [get_property $bit is_clock] } {
        dict set clock_ports [get_name $bit] 1
      }
    }
  }
  $ports finish

  dict for {name direction} $netlist_ports {
    if { ![dict exists $view_ports $name] } {
      fail "$corner view: no port $name"
    } elseif { [dict get $view_ports $name] ne $direction } {
      fail "$corner view: $name is [dict get $view_ports $name], the netlist has $direction"
    }
  }
  # write_timing_model lists the supplies as plain input pins.
  dict for {name direction} $view_ports {
    if { ![dict exists $netlist_ports $name] && $name ni $supply_names } {
      fail "$corner view: port $name is not in the netlist"
    }
  }
  puts "$label $corner: [dict size $view_ports] ports in [file tail $lib]"
}

# =============================================================================
# A path through the model at each corner
# =============================================================================
# Every clock pin gets a 1 ns clock and every other port a zero delay on each
# clock. HANDOFF_LIBS lists the corners from slow to fast, and the worst
# clock-to-output arrival must fall in that order, since a view written with
# several corners loaded repeats the slow corner's figure. Every corner must
# check the same block inputs.
if { ![dict size $clock_ports] } {
  fail "no view marks a clock pin"
}
foreach name [dict keys $clock_ports] {
  create_clock -name $name -period 1000 [get_ports $name]
}
set data_inputs {}
foreach port [all_inputs] {
  if { ![dict exists $clock_ports [get_full_name $port]] } {
    lappend data_inputs $port
  }
}
set data_outputs [all_outputs]
foreach name [dict keys $clock_ports] {
  set_input_delay  0 -clock $name -add_delay $data_inputs
  set_output_delay 0 -clock $name -add_delay $data_outputs
}
set block_inputs [get_pins -of_objects [get_cells u_block] -filter "direction == input"]

set arrivals {}
set checked_counts {}
foreach corner [dict keys $libs] {
  set ends [find_timing_paths -corner $corner -path_delay max -to $data_outputs \
              -group_path_count 1 -endpoint_path_count 1]
  if { ![llength $ends] } {
    fail "$corner: no timed path from the block to an output"
    continue
  }
  set end    [lindex $ends 0]
  set point  [lindex [get_property $end points] end]
  set output [get_full_name [get_property $end endpoint]]
  set arrival [get_property $point arrival]
  dict set arrivals $corner $arrival

  set checked {}
  foreach check [find_timing_paths -corner $corner -path_delay max -to $block_inputs \
                   -group_path_count 100000 -endpoint_path_count 1] {
    dict set checked [get_full_name [get_property $check endpoint]] 1
  }
  if { ![dict size $checked] } {
    fail "$corner: no timed path from an input into the block"
  }
  dict set checked_counts $corner [dict size $checked]
  puts [format "%s %s: worst clock-to-output %.1f ps at %s, %d block inputs checked" \
    $label $corner $arrival $output [dict size $checked]]
}

set corners [dict keys $arrivals]
for {set i 1} {$i < [llength $corners]} {incr i} {
  set slower [lindex $corners [expr {$i - 1}]]
  set faster [lindex $corners $i]
  if { [dict get $arrivals $faster] >= [dict get $arrivals $slower] } {
    fail [format "clock-to-output at %s (%.1f ps) is not below %s (%.1f ps)" \
      $faster [dict get $arrivals $faster] $slower [dict get $arrivals $slower]]
  }
}
if { [llength [lsort -unique [dict values $checked_counts]]] > 1 } {
  fail "the corners check different numbers of block inputs: $checked_counts"
}

} error] } {
  fail "cannot run: $error"
}

finish
