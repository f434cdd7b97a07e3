# =============================================================================
# timing_setup.tcl : one level or the hierarchy, one mode and corner
# =============================================================================

# Sourced by clock_tree.tcl and flat_timing.tcl, which take their inputs
# from TIMING_* variables of the environment. Anything missing is an error,
# so that a session fails rather than times nothing.

set project [file dirname [file dirname [file normalize [info script]]]]

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc optional {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc readable {path} {
  if {![file readable $path]} {
    error "$path not found"
  }
  return $path
}

# Mode (rate_a, rate_b, shift) and corner (SS, FF)
set mode   [required TIMING_MODE]
set corner [required TIMING_CORNER]
if {$mode ni {rate_a rate_b shift}} {
  error "unknown mode $mode"
}
set corner_roles {SS slow FF fast}
if {![dict exists $corner_roles $corner]} {
  error "unknown corner $corner"
}
set openroad [expr {[info commands ord::get_db] ne ""}]

# =============================================================================
# Libraries
# =============================================================================

# The kit's Liberty files give warning 1212 (a timing group on an output
# port) thousands of times.
if {$openroad} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

# The platform's release of each cell group. RVT serves only the SDC's
# driving cell.
set library_dir [readable [required FLOW_HOME]/platforms/asap7/lib/NLDM]
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {LVT SLVT RVT} {
  dict for {group release} $releases {
    read_liberty [readable $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release]
  }
}
# The SRAM has a typical view only, which the top's SDC derates.
read_liberty [readable $library_dir/fakeram_256x64.lib]

# =============================================================================
# Design and parasitics
# =============================================================================

# A placed or routed database in openroad, or the netlists of every level
# and the top's name in sta. TIMING_SPEF holds the parasitics of the level
# read, or of the top, and TIMING_LANE_SPEF those of skeq_lane, read for each
# copy by path. A database without SPEF gets parasitics estimated from its
# placement.
set spef      [optional TIMING_SPEF]
set lane_spef [optional TIMING_LANE_SPEF]

if {[optional TIMING_DB] ne ""} {
  if {!$openroad} {
    error "a database needs openroad"
  }
  read_db [readable $::env(TIMING_DB)]
  set top [[ord::get_db_block] getName]
} else {
  set top [required TIMING_TOP]
  foreach netlist [required TIMING_NETLISTS] {
    read_verilog [readable $netlist]
  }
  link_design $top
}

set lane_copies {}
if {$top ne "skeq_lane"} {
  set lane_copies [get_cells -quiet * -filter "ref_name == skeq_lane"]
}
if {[llength $lane_copies] && $lane_spef eq ""} {
  error "the lanes are read as netlists, and TIMING_LANE_SPEF is not set"
}

# A SPEF names its own hierarchy divider, which the reader must share.
proc read_spef_file {file {path ""}} {
  set channel [open [readable $file]]
  set header [read $channel 4000]
  close $channel
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    error "$file has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  sta::set_path_divider /
}

# Loads on the net of a driver pin or port, by name
proc driver_loads {name} {
  set object [get_pins -quiet $name]
  if {$object ne ""} {
    set net [get_nets -quiet -of_objects $object]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $ports]}]
}

proc read_parasitics {} {
  global spef lane_spef lane_copies openroad
  if {$spef ne ""} {
    read_spef_file $spef
    foreach copy $lane_copies {
      read_spef_file $lane_spef [get_full_name $copy]
    }
    # A net that no SPEF names would be timed without its wire, so every
    # driver with a load must be annotated. A driver with no load (an unread
    # input port, a clock tree's dummy load) has no wire to extract.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> none partial]} {
      error "unread parasitic annotation report: $annotation"
    }
    set loaded 0
    set unloaded 0
    foreach line [lrange [split $annotation "\n"] 1 end] {
      set name [string trim $line]
      if {[string match "Found *" $name]} {
        break
      }
      if {$name eq ""} {
        continue
      }
      if {[driver_loads $name] > 0} {
        incr loaded
      } else {
        incr unloaded
      }
    }
    if {$loaded + $unloaded != $none} {
      error "parasitic annotation report lists [expr {$loaded + $unloaded}] of $none unannotated drivers"
    }
    if {$loaded || $partial} {
      error "$loaded loaded drivers have no parasitics and $partial only some"
    }
    return "read from SPEF, $unloaded drivers with no load left out"
  }
  if {$openroad} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    # The clock tree routes on M4 to M6, so its wires are estimated as M5.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return "estimated from placement"
  }
  error "no parasitics: set TIMING_SPEF, or give a placed database"
}

set parasitics [read_parasitics]

# =============================================================================
# Constraints
# =============================================================================

set ::SIGNOFF_MODE     $mode
set ::SIGNOFF_CORNER   $corner
set ::SIGNOFF_ROLE     [dict get $corner_roles $corner]
set ::clock_tree_built 1
# Port budgets count from the mean clock arrival at the top's own
# registers. The arrival helper that the SDC sources leaves out only
# macros, and in the flat netlist the lanes are no macros, so each time the
# helper is read its register list is cut back to the top's.
proc top_registers_only {} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  if {[string match *every_latency* [info body ::clock_arrival::latencies]]} {
    return
  }
  if {[info commands ::clock_arrival::every_latency] ne ""} {
    rename ::clock_arrival::every_latency {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set prefixes [lmap copy $::lane_copies {string cat [get_full_name $copy] /}]
    set found {}
    dict for {clock pins} [every_latency $skip] {
      dict for {pin corners} $pins {
        set name [get_full_name $pin]
        if {[lsearch -exact [lmap prefix $prefixes {string first $prefix $name}] 0] < 0} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}

if {[llength $lane_copies]} {
  rename source flat_source
  proc source {args} {
    set result [uplevel 1 [list flat_source {*}$args]]
    top_registers_only
    return $result
  }
}
foreach file [list $project/constraints/$top.sdc $project/constraints/${top}_$mode.sdc] {
  source [readable $file]
}
if {[llength $lane_copies]} {
  rename source {}
  rename flat_source source
}

# -----------------------------------------------------------------------------
# Lane copies
# -----------------------------------------------------------------------------

# Each lane copy takes the case analysis and exceptions of the lane's own
# constraints, with its pins and ports named under the copy. The lane's
# clocks, port budgets and environment are the top's business and are not
# read here.
proc lane_constraints {copy mode} {
  global project
  set prefix [get_full_name $copy]
  set child [interp create]
  $child alias get_pins  lane_objects $prefix pins
  $child alias get_ports lane_objects $prefix ports
  foreach command {set_case_analysis set_max_delay set_false_path} {
    $child alias $command lane_exception $command
  }
  # Clocks are the top's, by the same names
  $child alias all_clocks all_clocks
  $child alias get_clocks get_clocks
  # The lane SDC's own helper, which fails on a pattern that matches nothing
  $child eval {
    proc matching {command patterns} {
      set objects {}
      foreach pattern $patterns {
        set found [$command $pattern]
        if {![llength $found]} {
          error "$command $pattern matches nothing"
        }
        lappend objects {*}$found
      }
      return $objects
    }
  }

  set kept {set set_case_analysis set_max_delay set_false_path}
  foreach file [list $project/constraints/skeq_lane.sdc $project/constraints/skeq_lane_$mode.sdc] {
    set channel [open [readable $file]]
    set statement ""
    foreach line [split [read $channel] "\n"] {
      append statement $line "\n"
      if {![info complete $statement]} {
        continue
      }
      set words [string trim $statement]
      set statement ""
      if {$words ne "" && [string index $words 0] ne "#" && [lindex [split $words] 0] in $kept} {
        $child eval $words
      }
    }
    close $channel
  }
  interp delete $child
}

# A lane port is a hierarchical pin of its copy. Held by case analysis it
# repeats the top's own. An exception that starts or ends at a lane port
# bounds an asynchronous crossing (rate_sel, rate_ack, rst_n), and each level
# bounds its own part of it in its own sign-off. The flat path through the
# port is cut here, because the two bounds add up and neither alone covers
# it.
set lane_port_pins {}

proc lane_objects {prefix kind patterns} {
  global lane_port_pins
  set prefix [string map {[ \\[ ] \\]} $prefix]
  set found {}
  foreach pattern $patterns {
    set pins [get_pins -quiet $prefix/$pattern]
    if {![llength $pins]} {
      error "no lane $kind $pattern under $prefix"
    }
    if {$kind eq "ports"} {
      foreach pin $pins {
        dict set lane_port_pins $pin 1
      }
    }
    lappend found {*}$pins
  }
  return $found
}

proc lane_ports_only {pins} {
  global lane_port_pins
  foreach pin $pins {
    if {![dict exists $lane_port_pins $pin]} {
      return 0
    }
  }
  return [llength $pins]
}

proc lane_exception {command args} {
  if {$command eq "set_case_analysis"} {
    if {[lane_ports_only [lindex $args end]]} {
      return
    }
    return [set_case_analysis {*}$args]
  }

  set points {}
  set at_port 0
  set hold_only [expr {"-hold" in $args}]
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-from -through -to}} {
      set value [lindex $args [incr index]]
      if {$word ne "-through" && [lane_ports_only $value]} {
        set at_port 1
        set word -through
      }
      lappend points $word $value
    }
  }
  if {!$at_port} {
    return [$command {*}$args]
  }
  incr ::crossings_cut
  if {$hold_only} {
    return [set_false_path -hold {*}$points]
  }
  if {$command eq "set_max_delay"} {
    return [set_false_path -setup {*}$points]
  }
  return [set_false_path {*}$points]
}

set crossings_cut 0
foreach copy $lane_copies {
  lane_constraints $copy $mode
}

# A load set by the SDC counts only once the parasitics are read again.
set parasitics [read_parasitics]

puts "timing session: $top, mode $mode, corner $corner, [llength $lane_copies] lane copies,\
  $crossings_cut crossing bounds at lane ports cut, parasitics $parasitics"
