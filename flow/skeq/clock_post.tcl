# =============================================================================
# clock_post.tcl : SRAM leaves and branch balance, then repair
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

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_register_clock { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]] }]
}

# Walks the tree below a net through its buffers. Returns the leaf nets
# (nets with register clock pins), the register clock pins and the other
# cells' input pins, where a branch of its own starts (clock gates, muxes).
proc tree_below { net } {
  set leaves {}
  set registers {}
  set branches {}
  set pending [list $net]
  while { [llength $pending] } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_clock_buffer $inst] } {
        set next [output_net $inst]
        if { $next != "NULL" } {
          lappend pending $next
        }
      } elseif { [is_register_clock $iterm] } {
        lappend registers $iterm
        set leaf 1
      } elseif { ![[$inst getMaster] isBlock] } {
        lappend branches $iterm
      }
    }
    if { $leaf } {
      lappend leaves $current
    }
  }
  return [list $leaves $registers $branches]
}

proc pin_location { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# -----------------------------------------------------------------------------
# SRAM leaves
# -----------------------------------------------------------------------------
# Each SRAM clock pin gets a leaf buffer of its own beside the pin, driven
# from the net one level above the nearest leaf of the register tree, so
# that the SRAM is clocked at the leaf level of the registers around it
# without loading that leaf with the wire to the macro's pin edge.
set sram_leaf 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  lassign [tree_below [$block findNet $net_name]] leaves
  if { ![llength $leaves] } {
    utl::error FLW 983 "No register tree below $net_name for $inst_name."
  }
  lassign [pin_location $clock_pin] pin_x pin_y
  set best NULL
  set best_distance {}
  foreach leaf $leaves {
    set driver [driver_iterm $leaf]
    if { $driver == "NULL" || ![is_clock_buffer [$driver getInst]] } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best_distance eq {} || $distance < $best_distance } {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 984 "No buffered leaf below $net_name for $inst_name."
  }
  foreach iterm [$best getITerms] {
    if { [$iterm isInputSignal] } {
      set parent [$iterm getNet]
    }
  }

  # One level further up, so that the SRAM is clocked about a buffer ahead
  # of the registers around it. The SRAM's hold time, taken 10% up by the
  # SDC, is 55 ps at FF, and its write data came straight from registers of
  # the same leaf level, which took 501 hold cells after the tree (run
  # r12-top-c). Its write setup had 201.8 ps and its read 400 ps at SS on
  # release 1.1, and the spread of the free registers (60 ps at SS) still
  # bounds the tree's skew.
  set upper [driver_iterm $parent]
  if { $upper != "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]] } {
    set parent [[[$upper getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block [$best getMaster] "sram_leaf_$sram_leaf"]
  set leaf_net [odb::dbNet_create $block "sram_leaf_net_$sram_leaf"]
  $leaf_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $parent
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $leaf_net
    }
  }
  $clock_pin connect $leaf_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 985 "$inst_name clock on [$buffer getName] ([[$best getMaster] getName]) from\
    [$parent getName], beside the leaf of [$best getName]."
  incr sram_leaf
}
global_connect

# -----------------------------------------------------------------------------
# Branch balance
# -----------------------------------------------------------------------------
# The tree builder builds the tree below each clock gate, and below the pclk
# test mux's scan_clk leg, as a tree of its own, and hangs the gate or mux
# on a leaf of the root's tree. The registers behind it are then late by the
# gate and its subtree. Each branch input is moved up the root's tree: a new
# clock buffer beside the driver of an upper net drives it, so that the long
# wire to the branch has a strong driver. The net is the one that brings the
# branch's registers nearest the mean of the root's free registers.
#
# Arrivals are read with both test muxes on scan_clk, which passes every
# root in the top. With the selects free, the worst arrival at a register
# would be test_mode's input delay carried through the mux select.
set test_selects [get_pins {u_root_top.u_test_mux.u_select_invert/A u_root_top.u_test_mux.u_combine/B2
  u_pclk_mux.u_select_invert/A u_pclk_mux.u_combine/B2}]
if { [llength $test_selects] != 4 } {
  utl::error FLW 999 "Found [llength $test_selects] of the four test mux select pins."
}
set_case_analysis 1 $test_selects
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Late latency at a pin from its clock's source edge, in ps, or empty where
# no clock arrives
proc arrival { iterm } {
  set pin [sta::find_pin [$iterm getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" || $path eq "" } {
    return {}
  }
  if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark] } {
    utl::error FLW 986 "Unread path tag [$path tag] at [$iterm getName]."
  }
  set edge [expr { $mark eq "^" ? "rise" : "fall" }]
  return [expr { ([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12 }]
}

proc mean_arrival { iterms } {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set value [arrival $iterm]
    if { $value ne {} } {
      set sum [expr { $sum + $value }]
      incr count
    }
  }
  if { !$count } {
    return {}
  }
  return [expr { $sum / $count }]
}

proc update_arrivals { } {
  global_connect
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

set ::branch_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set ::branch_buffer_count 0

# Drives the branch pin from net through a new buffer beside net's driver
proc hang_branch { branch net } {
  set block [ord::get_db_block]
  set name "branch_buffer_$::branch_buffer_count"
  set buffer [odb::dbInst_create $block $::branch_buffer_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if { [$pin isInputSignal] } {
      $pin connect $net
    } elseif { [$pin isOutputSignal] } {
      $pin connect $output
    }
  }
  $branch disconnect
  $branch connect $output
  lassign [[[driver_iterm $net] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::branch_buffer_count
  return $buffer
}

# Nets above a branch, nearest first, each with the arrival at its
# driver's output. The climb passes buffers only.
proc upper_nets { branch root_net } {
  set nets {}
  set net [$branch getNet]
  while { $net != $root_net } {
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![is_clock_buffer $inst] || ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
    set value [arrival [driver_iterm $net]]
    if { $value eq {} } {
      utl::error FLW 994 "No clock arrives at the driver of [$net getName]."
    }
    lappend nets [list $net $value]
  }
  return $nets
}

proc balance_branches { root_net } {
  lassign [tree_below $root_net] leaves free_registers branches
  set free_mean [mean_arrival $free_registers]
  if { $free_mean eq {} } {
    utl::error FLW 987 "No clock arrives at the [llength $free_registers] free registers below [$root_net getName]."
  }
  utl::info FLW 988 "[$root_net getName]: [llength $free_registers] free registers at\
    [format %.1f $free_mean] ps on average, [llength $branches] branches."

  # Delay of a new buffer and its wire, measured on the first move
  set buffer_delay {}
  foreach branch $branches {
    set branch_net [output_net [$branch getInst]]
    if { $branch_net == "NULL" } {
      continue
    }
    lassign [tree_below $branch_net] - registers inner
    if { [llength $inner] } {
      utl::info FLW 993 "[$branch getName] drives [llength $inner] further branches, balanced only on a tree of their own."
    }
    if { ![llength $registers] } {
      continue
    }
    set branch_arrival [arrival $branch]
    set registers_mean [mean_arrival $registers]
    if { $branch_arrival eq {} || $registers_mean eq {} } {
      utl::error FLW 994 "No clock arrives at [$branch getName] or its [llength $registers] registers."
    }
    set branch_delay [expr { $registers_mean - $branch_arrival }]
    set target [expr { $free_mean - $branch_delay }]

    # Best of staying and of each upper net, with the buffer's delay added
    set step [expr { $buffer_delay eq {} ? 20.0 : $buffer_delay }]
    set best {}
    set best_error [expr { abs($branch_arrival - $target) }]
    foreach entry [upper_nets $branch $root_net] {
      lassign $entry net value
      set error [expr { abs($value + $step - $target) }]
      if { $error < $best_error } {
        set best $net
        set best_error $error
      }
    }
    if { $best eq {} } {
      utl::info FLW 992 "[$branch getName]: [llength $registers] registers\
        [format %.1f $branch_delay] ps behind it, stays ([format %.1f $branch_arrival] ps,\
        target [format %.1f $target] ps)."
      continue
    }
    set old [[$branch getNet] getName]
    set driver_arrival [arrival [driver_iterm $best]]
    set buffer [hang_branch $branch $best]
    update_arrivals
    set new_arrival [arrival $branch]
    if { $buffer_delay eq {} } {
      set buffer_delay [expr { $new_arrival - $driver_arrival }]
    }
    utl::info FLW 989 "[$branch getName]: [llength $registers] registers\
      [format %.1f $branch_delay] ps behind it, moved from $old to [$best getName]\
      through [$buffer getName] ([format %.1f $new_arrival] ps, target [format %.1f $target] ps)."
  }
  return $branches
}

proc report_branches { root_net branches } {
  lassign [tree_below $root_net] - free_registers
  set free_mean [mean_arrival $free_registers]
  foreach branch $branches {
    set branch_net [output_net [$branch getInst]]
    if { $branch_net == "NULL" } {
      continue
    }
    lassign [tree_below $branch_net] - registers
    set registers_mean [mean_arrival $registers]
    if { $registers_mean eq {} } {
      continue
    }
    set offset [expr { $registers_mean - $free_mean }]
    utl::info FLW 998 "[$branch getName]: registers at [format %.1f $registers_mean] ps,\
      [format %+.1f $offset] ps from the free registers' mean."
    if { abs($offset) > 30 } {
      utl::warn FLW 997 "[$branch getName]: registers [format %+.1f $offset] ps from the mean."
    }
  }
}

# The root's tree first, then the pclk branch's own tree, whose clock gates
# move up towards the pclk test mux
set root_gate [$block findInst u_root_top.u_gate.u_icg]
set pclk_mux [$block findInst u_pclk_mux.u_combine]
if { $root_gate == "NULL" || $pclk_mux == "NULL" } {
  utl::error FLW 991 "The top's root gate or pclk test mux is missing."
}
foreach net [list [output_net $root_gate] [output_net $pclk_mux]] {
  set branches [balance_branches $net]
  update_arrivals
  report_branches $net $branches
}
unset_case_analysis $test_selects
update_arrivals

# -----------------------------------------------------------------------------
# Lane clock pins
# -----------------------------------------------------------------------------
# The tree builder reaches the eight lane clock pins of each clock from one
# cluster, so the lanes nearest the cluster's buffer are clocked up to 80 ps
# before the farthest. Each lane pin that is early by more than half a
# buffer gets a chain of buffers beside the pin, so that every lane of a
# clock is reached with the latest one.
# Hooks are sourced inside a procedure, so the shared names are global.
set ::lane_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::lane_buffer_count 0

proc insert_pin_buffer { iterm } {
  set block [ord::get_db_block]
  set old_net [$iterm getNet]
  set name "lane_delay_$::lane_buffer_count"
  set buffer [odb::dbInst_create $block $::lane_buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if { [$pin isInputSignal] } {
      $pin connect $old_net
    } elseif { [$pin isOutputSignal] } {
      $pin connect $net
    }
  }
  $iterm disconnect
  $iterm connect $net
  lassign [pin_location $iterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::lane_buffer_count
}

foreach clock { clk_ra clk_rb scan_clk } {
  set pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "skeq_lane" } {
      lappend pins [$inst findITerm $clock]
    }
  }
  set latest {}
  foreach pin $pins {
    set value [arrival $pin]
    if { $value eq {} } {
      utl::error FLW 995 "No clock arrives at [$pin getName]."
    }
    dict set arrivals $pin $value
    if { $latest eq {} || $value > $latest } {
      set latest $value
    }
  }

  # One buffer on the earliest pin gives the delay a buffer adds there
  set earliest [lindex [lsort -real -stride 2 -index 1 [concat {*}[dict get $arrivals]]] 0]
  set deficit [expr { $latest - [dict get $arrivals $earliest] }]
  set step 0
  if { $deficit > 10 } {
    insert_pin_buffer $earliest
    update_arrivals
    set step [expr { [arrival $earliest] - [dict get $arrivals $earliest] }]
    dict set arrivals $earliest [arrival $earliest]
  }
  foreach pin $pins {
    set deficit [expr { $latest - [dict get $arrivals $pin] }]
    set count [expr { $step > 0 ? int(floor($deficit / $step + 0.5)) : 0 }]
    for { set i 0 } { $i < $count } { incr i } {
      insert_pin_buffer $pin
    }
  }

  update_arrivals
  set low {}
  set high {}
  foreach pin $pins {
    set value [arrival $pin]
    set low [expr { $low eq {} ? $value : min($low, $value) }]
    set high [expr { $high eq {} ? $value : max($high, $value) }]
  }
  utl::info FLW 996 "$clock: lane clock pins at [format %.1f $low] to [format %.1f $high] ps,\
    [format %.1f $step] ps a buffer, $::lane_buffer_count buffers so far."
  dict set lane_pin_mean $clock [expr { ($low + $high) / 2 }]
  dict set lane_step $clock $step
  unset arrivals
}

# -----------------------------------------------------------------------------
# Lanes against the top's registers
# -----------------------------------------------------------------------------
# A lane's registers are clocked its own tree's latency after its clock pin,
# and the top's registers the root chain and tree's latency after the top's
# root input. The later of the two sides gets nothing, the earlier a chain
# of buffers at its inputs: every lane pin of the clock, or the top's root
# input. The lane's latency is the mean of the clock tree paths of its slow
# view, and the top's registers are read in the clock's own mode.
#
# The top's root is never delayed for a rate clock. Hold across the lane
# edge binds on the lanes' outputs into the top's output registers at FF,
# where the lane's arc shrinks more than the top's tree, while the top's
# paths into the lanes had no hold cell in release 1.1 and setup across the
# edge has a full cycle with no logic. One buffer of 24 ps at the root for
# clk_ra gave 788 hold cells after global routing, against 157 without it
# (runs r12-top-b and r12-top-a).
proc lane_tree_latency { clock } {
  set file [open $::env(LANE_VIEWS)/skeq_lane_slow.lib]
  set text [read $file]
  close $file
  if { ![regexp "pin\\(\"$clock\"\\) \\{(.*?)\n    \\}" $text -> body] } {
    utl::error FLW 965 "No pin $clock in the lane's slow view."
  }
  set values {}
  foreach {- type value} [regexp -all -inline \
    {timing_sense : positive_unate;\s+timing_type : (min|max)_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"\)} $body] {
    lappend values $value
  }
  if { [llength $values] != 2 } {
    utl::error FLW 966 "The lane's slow view gives [llength $values] clock tree paths on $clock, not two."
  }
  return [expr { ([lindex $values 0] + [lindex $values 1]) / 2 }]
}

set mode_cases {
  clk_ra   { u_root_top.u_gate_a/B 1 u_root_top.u_gate_b/B 0 select 0 }
  clk_rb   { u_root_top.u_gate_a/B 0 u_root_top.u_gate_b/B 1 select 0 }
  scan_clk { select 1 }
}
set root_inputs {
  clk_ra   u_root_top.u_gate_a/A
  clk_rb   u_root_top.u_gate_b/A
  scan_clk u_root_top.u_test_mux.u_combine/B1
}
lassign [tree_below [output_net $root_gate]] - free_registers
dict for {clock cases} $mode_cases {
  set held {}
  dict for {pin value} $cases {
    set pins [expr { $pin eq "select" ? $test_selects : [get_pins $pin] }]
    set_case_analysis $value $pins
    lappend held $pins
  }
  update_arrivals
  set top_mean [mean_arrival $free_registers]
  set lane_mean [expr { [dict get $lane_pin_mean $clock] + [lane_tree_latency $clock] }]
  set step [dict get $lane_step $clock]
  if { $step <= 0 } {
    set step 20.0
  }
  set count [expr { int(floor(abs($lane_mean - $top_mean) / $step + 0.5)) }]
  if { $lane_mean > $top_mean && $clock ne "scan_clk" } {
    set count 0
    set side "the top's root input, which a rate clock never delays"
  } elseif { $lane_mean > $top_mean } {
    set root_pin [$block findITerm [dict get $root_inputs $clock]]
    for { set i 0 } { $i < $count } { incr i } {
      insert_pin_buffer $root_pin
    }
    set side "the top's root input"
  } else {
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq "skeq_lane" } {
        for { set i 0 } { $i < $count } { incr i } {
          insert_pin_buffer [$inst findITerm $clock]
        }
      }
    }
    set side "every lane pin"
  }
  update_arrivals
  set new_top [mean_arrival $free_registers]
  utl::info FLW 967 "$clock: lane registers at about [format %.1f $lane_mean] ps and the top's at\
    [format %.1f $top_mean] ps; $count buffers at $side, the top's registers now at\
    [format %.1f $new_top] ps."
  foreach pins $held {
    unset_case_analysis $pins
  }
}
update_arrivals

# Repair with the tree built
source [file join [file dirname [info script]] .. common clock_post.tcl]
