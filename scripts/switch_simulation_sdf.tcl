# =============================================================================
# switch_simulation_sdf.tcl : flat SDF of skeq for one corner
# =============================================================================

# Run in sta by switch_simulation.py, which sets the SWITCH_* variables of
# the environment. Anything missing is an error, so that no SDF is written
# from a part of the design.

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    error "$path not found"
  }
  return $path
}

if {[catch {
  set corner [required SWITCH_CORNER]
  if {$corner ni {SS TT FF}} {
    error "unknown corner $corner"
  }

  # ---------------------------------------------------------------------------
  # Libraries
  # ---------------------------------------------------------------------------
  # RVT serves only the driving cell of the inputs. The SRAM has a typical
  # view only.
  suppress_msg 1212
  set library_dir [readable [required FLOW_HOME]/platforms/asap7/lib/NLDM]
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  foreach vt {LVT SLVT RVT} {
    dict for {group release} $releases {
      read_liberty [readable $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release]
    }
  }
  read_liberty [readable $library_dir/fakeram_256x64.lib]

  # ---------------------------------------------------------------------------
  # Netlists and parasitics
  # ---------------------------------------------------------------------------
  read_verilog [readable [required SWITCH_LANE_NETLIST]]
  read_verilog [readable [required SWITCH_TOP_NETLIST]]
  link_design skeq

  set lane_copies [get_cells -quiet * -filter "ref_name == skeq_lane"]
  if {[llength $lane_copies] != 8} {
    error "found [llength $lane_copies] skeq_lane copies in skeq, not 8"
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

  read_spef_file [required SWITCH_TOP_SPEF]
  foreach copy $lane_copies {
    read_spef_file [required SWITCH_LANE_SPEF] [get_full_name $copy]
  }

  # A loaded net that no SPEF names would get no wire delay. Drivers with no
  # load (unused inputs, dummy clock loads) have no net to extract.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> none partial]} {
    error "unread parasitic annotation report"
  }
  set missing 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr missing
    }
  }
  if {$missing || $partial} {
    error "$missing loaded drivers have no parasitics and $partial only some"
  }

  # Inputs are driven as the constraints drive them
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

  # ---------------------------------------------------------------------------
  # SDF
  # ---------------------------------------------------------------------------
  # The divider is a dot, so that the simulator's own hierarchy separator
  # reads the paths.
  set sdf [required SWITCH_SDF]
  write_sdf -divider . -digits 4 -no_timestamp $sdf
} error]} {
  puts "SDF FAIL $error"
  exit 1
}

puts "SDF WRITTEN $corner [file size $sdf] bytes, parasitics of [llength $lane_copies] lane copies and the top"
exit 0
