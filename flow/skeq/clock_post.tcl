# =============================================================================
# clock_post.tcl : SRAM clock pins onto the register tree, then repair
# =============================================================================

set block [ord::get_db_block]

# Root chain buffers
# The test mux output drives only the root gate and the few registers that
# open it, all beside the root, so the buffers that the tree builder puts
# there only lengthen the chain against the lanes' unbuffered one.
set chain_buffers {}
foreach inst [$block getInsts] {
  if { [string match "clkbuf_*_rate_clk_pre*" [$inst getName]] } {
    lappend chain_buffers [$inst getName]
  }
}
if { [llength $chain_buffers] } {
  remove_buffers {*}$chain_buffers
}

proc is_clock_buffer { inst } {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV)} [$master getName]] }]
}

# Leaf nets of the tree below a net: nets that reach register clock pins
proc tree_leaf_nets { net } {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_clock_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
        incr registers
      }
    }
    if { $registers } {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Each SRAM clock pin joins the leaf net of its old tree whose driver is
# nearest, so that the SRAM is clocked with the registers around it.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set root_net [$block findNet $net_name]
  set leaves [tree_leaf_nets $root_net]
  if { ![llength $leaves] } {
    utl::error FLW 983 "No register tree below $net_name for $inst_name."
  }
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    set location [driver_location $leaf]
    if { ![llength $location] } {
      continue
    }
    set distance [expr { abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y) }]
    if { $best_distance eq {} || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  [$inst findITerm clk] connect $best
  utl::info FLW 984 "$inst_name clock on [$best getName],\
    driver [format %.1f [expr { $best_distance / 1000.0 }]] um away."
}

# Repair with the tree built
source [file join [file dirname [info script]] .. common clock_post.tcl]
