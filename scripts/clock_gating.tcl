# =============================================================================
# clock_gating.tcl : clock gates, gated registers and gating saving
# =============================================================================

# Run in openroad with CLOCK_GATING_DB (a final database) and
# CLOCK_GATING_SIGNOFF (the sign-off folder of a run on that database) set
# in the environment. The saving is an estimate at the typical corner with
# the sign-off workload's activity.

proc fail {message} {
  puts "FAIL clock_gating: $message"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path] || [file isdirectory $path]} {
    fail "$path not found"
  }
  return $path
}

set database [required CLOCK_GATING_DB]
set signoff  [required CLOCK_GATING_SIGNOFF]
readable $database

# =============================================================================
# Libraries and design
# =============================================================================

# The kit's Liberty files give warning 1212 thousands of times, and their
# RVT cells have no LEF.
suppress_message STA 1212
suppress_message ORD 2056

set library_dir [required FLOW_HOME]/platforms/asap7/lib/NLDM
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {LVT SLVT RVT} {
  dict for {group release} $releases {
    read_liberty [readable $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$release]
  }
}

if {[catch {read_db $database} error]} {
  fail "cannot read $database: $error"
}
set top [[ord::get_db_block] getName]

# =============================================================================
# Gates and the registers behind them
# =============================================================================

proc is_macro {cell} {
  return [expr {[[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK"}]
}

set flops {}
foreach cell [all_registers -cells -edge_triggered] {
  if {![is_macro $cell]} {
    dict set flops [get_full_name $cell] 1
  }
}
set latches {}
foreach cell [all_registers -cells -level_sensitive] {
  dict set latches [get_full_name $cell] 1
}

set gates {}
foreach cell [get_cells -quiet *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    dict set gates [get_full_name $cell] 1
  }
}
if {![dict size $gates]} {
  fail "$top has no clock gate (no ICG cell) in $database"
}

# Pins of the gated tree below a gate's output, down to the clock pins of
# the registers, macros and gates that it reaches. Only buffers and
# inverters are passed. The root's tree also feeds the scan_clk leg of the
# pclk test mux, and the pclk tree behind that mux is not the root's.
proc gated_tree {gate} {
  set output [get_pins $gate/GCLK]
  set tree [list $output]
  set sinks {flops {} latches {} macros {} gates {} others {}}
  set visited [dict create [get_full_name $output] 1]
  set drivers [list $output]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    # The tree's dummy loads leave their outputs unconnected.
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[dict exists $visited [get_full_name $load]]} {
        continue
      }
      dict set visited [get_full_name $load] 1
      lappend tree $load
      if {[dict exists $::gates $name]} {
        dict lappend sinks gates $name
      } elseif {[dict exists $::flops $name]} {
        dict lappend sinks flops $name
      } elseif {[dict exists $::latches $name]} {
        dict lappend sinks latches $name
      } elseif {[is_macro $cell]} {
        dict lappend sinks macros $name
      } elseif {[llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] != 1} {
        dict lappend sinks others $name
      } else {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          if {![dict exists $visited [get_full_name $pin]]} {
            dict set visited [get_full_name $pin] 1
            lappend tree $pin
            lappend drivers $pin
          }
        }
      }
    }
  }
  return [list $tree $sinks]
}

# Each partition root gate (u_root*.u_gate.u_icg) gates the whole partition
# in reset and during a rate switch. The gates that synthesis inferred for
# enabled register groups are the ones that save power in operation.
set inferred {}
set roots {}
foreach gate [lsort -dictionary [dict keys $gates]] {
  if {[regexp {(^|\.)u_root\w*\.u_gate\.u_icg$} $gate]} {
    lappend roots $gate
  } else {
    lappend inferred $gate
  }
}

puts "clock_gating $top: $database"
puts [format "  %-28s %-20s %-6s %6s %8s %7s %6s %6s" gate cell kind flops latches macros gates others]
set gated_flops 0
set trees {}
foreach gate [concat $inferred $roots] {
  lassign [gated_tree $gate] tree sinks
  dict set trees $gate $tree
  set kind [expr {$gate in $roots ? "root" : "group"}]
  set flop_count [llength [dict get $sinks flops]]
  if {$kind eq "group"} {
    incr gated_flops $flop_count
  }
  puts [format "  %-28s %-20s %-6s %6d %8d %7d %6d %6d" $gate [get_property [get_cells $gate] ref_name] $kind \
    $flop_count {*}[lmap sink {latches macros gates others} {llength [dict get $sinks $sink]}]]
  if {$kind eq "group" && $flop_count == 0} {
    fail "gate $gate clocks no register"
  }
}

set flop_total [dict size $flops]
if {$flop_total == 0} {
  fail "$top has no flop"
}
set share [expr {100.0 * $gated_flops / $flop_total}]
puts [format "  flops: %d in %s (latches %d), %d behind the %d group gates (%.1f%%)" \
  $flop_total $top [dict size $latches] $gated_flops [llength $inferred] $share]

# =============================================================================
# Power with the gates and with every group gate held open
# =============================================================================

# The sign-off run's own power inputs are read as they are: its macro views,
# typical parasitics, port loads and the workload's activity for every pin.
set signoff [file normalize $signoff]
set macro_views [glob -nocomplain $signoff/power/macro*.lib]
if {![llength $macro_views]} {
  fail "no macro views in $signoff/power"
}
foreach view $macro_views {
  read_liberty $view
}

set spef [readable $signoff/parasitics/TT.spef]
set channel [open $spef]
set header [read $channel 4000]
close $channel
if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
  fail "$spef has no *DIVIDER line"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# The port SDC is written in ns and pF, and the kit's Liberty files are in
# ps and fF.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [readable $signoff/power/ports.sdc]
namespace eval ::so {}
source [readable $signoff/activity/activity.tcl]

proc total_power {} {
  with_output_to_variable report { report_power -format json -digits 6 }
  if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $report -> total]
      || ![regexp {"Macro":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $report -> macro]} {
    fail "unread power report: $report"
  }
  return [list [expr {$total * 1e3}] [expr {($total - $macro) * 1e3}]]
}

# Holding a gate open gives every pin of its tree the activity of the gate's
# clock input. Data pins keep theirs, since a held register's data does not
# change.
proc hold_open {gate} {
  lassign [get_property [get_pins $gate/CLK] activity] density duty origin
  if {$origin ne "user"} {
    fail "$gate/CLK has no activity from the workload"
  }
  foreach pin [dict get $::trees $gate] {
    sta::set_power_pin_activity $pin $density $duty
  }
}

lassign [total_power] gated_total gated_cells
foreach gate $inferred {
  hold_open $gate
}
lassign [total_power] open_total open_cells

proc saving {gated open} {
  return [format "%.2f mW (%.1f%%)" [expr {$open - $gated}] [expr {100.0 * ($open - $gated) / $open}]]
}

puts [format "  power, all cells:          %.2f mW gated, %.2f mW with every group gate open" $gated_total $open_total]
puts [format "  power, top standard cells: %.2f mW gated, %.2f mW with every group gate open" $gated_cells $open_cells]
puts "RESULT clock_gating $top: [llength $inferred] group gates and [llength $roots] root gate(s),\
  $gated_flops of $flop_total flops behind the group gates, saving [saving $gated_total $open_total]\
  of all cells, [saving $gated_cells $open_cells] of the top's standard cells (estimate)"
