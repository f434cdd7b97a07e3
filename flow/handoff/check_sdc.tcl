# =============================================================================
# check_sdc.tcl : netlist, SPEF and mode SDC read back together
# =============================================================================

# The delivered netlist, SPEF and SDC of one mode are timed at SS and must
# give the worst slacks that the database gave when the SDC was written.
set design  $::env(DESIGN_NAME)
set label   $::env(HANDOFF_LABEL)
set count   0

proc fail { message } {
  global count
  incr count
  puts "FAIL: $message"
}

if { [catch {

suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# Both files must read without a warning.
foreach {command file} [list read_spef $::env(HANDOFF_SPEF) read_sdc $::env(HANDOFF_SDC)] {
  sta::redirect_string_begin
  set read_error [catch {$command $file} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if { $read_error } {
    error $message
  }
  foreach line [split $messages "\n"] {
    if { [regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $line] } {
      fail "[file tail $file]: $line"
    }
  }
}

# Every driver with a load has its parasitics. Clock-tree load cells and
# unread inputs drive no wire, so the SPEF has nothing for them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set counted 0
set list {}
foreach line $annotation {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> number kind] } {
    incr counted
    set list $kind
    puts "$label: $number $kind drivers"
  } elseif { $list ne {} && [string trim $line] ne {} } {
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    set own 1
    if { $driver eq {} } {
      set driver [get_ports -quiet $name]
      set own 0
    }
    if { $driver eq {} } {
      fail "cannot find the $list driver $name"
      continue
    }
    if { $own } {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
      if { $net eq {} } {
        fail "cannot find the net of port $name"
        continue
      }
    }
    set loads 0
    if { $net ni {{} NULL} } {
      set loads [expr { [llength [get_pins -quiet -of_objects $net]] - $own }]
    }
    if { $loads > 0 } {
      fail "$list driver $name has $loads loads"
    }
  }
}
if { $counted != 2 } {
  fail "report_parasitic_annotation gave no driver counts"
}

set file [open $::env(HANDOFF_SLACK)]
set expected [read $file]
close $file
foreach side {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set written [dict get $expected $side]
  puts [format "%s: worst %s slack %.3f ps, %.3f ps on the database" $label $side $slack $written]
  if { abs($slack - $written) > 0.5 } {
    fail [format "worst %s slack %.3f ps differs from %.3f ps on the database" $side $slack $written]
  }
}

} error] } {
  fail "cannot run: $error"
}

if { $count } {
  puts "FAIL check_sdc $label: $count findings"
  exit 1
}
puts "PASS check_sdc $label"
