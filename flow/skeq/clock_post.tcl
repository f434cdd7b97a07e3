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
# no clock arrives. A latch acts on its opening edge, the falling one for the
# kit's lockup latch (DLLx1), and a register on the rising one.
proc arrival { iterm } {
  set pin [sta::find_pin [$iterm getName]]
  set edge_rf [expr { [string match DLL* [[[$iterm getInst] getMaster] getName]] ? "fall" : "rise" }]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge_rf max]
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

# Registers below a net, those behind its inner branches included
proc registers_below { net } {
  lassign [tree_below $net] - registers inner
  foreach pin $inner {
    set next [output_net [$pin getInst]]
    if { $next != "NULL" } {
      lappend registers {*}[registers_below $next]
    }
  }
  return $registers
}

set ::branch_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set ::branch_buffer_count 0

# A new branch buffer at a location, from one net to a new one
proc branch_buffer { input x y } {
  set block [ord::get_db_block]
  set name "branch_buffer_$::branch_buffer_count"
  incr ::branch_buffer_count
  set buffer [odb::dbInst_create $block $::branch_buffer_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if { [$pin isInputSignal] } {
      $pin connect $input
    } elseif { [$pin isOutputSignal] } {
      $pin connect $output
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Drives the branch pin from net through a chain of count new buffers beside
# net's driver, the last of which drives the wire to the branch
proc hang_branch { branch net count } {
  lassign [[[driver_iterm $net] getInst] getLocation] x y
  set input $net
  for { set i 0 } { $i < $count } { incr i } {
    set input [branch_buffer $input $x $y]
  }
  $branch disconnect
  $branch connect $input
}

# One more buffer in a branch's chain, beside the branch pin: the chain's
# head still drives the long wire from the upper net, and the delay buffers
# stand at the branch, away from the root. Stacked beside the root gate, the
# first order-2 top's chains crowded the root's routing, and the scan_clk
# wire to the top's test mux was routed with 64 fF and 446 ps of slew.
proc lengthen_chain { branch } {
  set net [$branch getNet]
  lassign [pin_location $branch] x y
  set output [branch_buffer $net $x $y]
  $branch disconnect
  $branch connect $output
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

# Removes a branch's chain of branch buffers and leaves the pin unconnected
proc unhang_branch { branch } {
  set net [$branch getNet]
  $branch disconnect
  while { [string match branch_buffer_*_net [$net getName]] } {
    set inst [[driver_iterm $net] getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# A buffer's delay with its wire to a branch, in ps: a guess until the first
# move measures it. Chains stop at six buffers.
set ::branch_step 20.0
set ::chain_limit 6

# Moves a branch pin up its tree until the registers behind it (or the latch
# itself) are no later than the target mean by more than a tolerance, then
# lengthens its chain while they are early by more than the tolerance. The
# first net tried is the nearest one that the measured step predicts not to
# be late; every later choice follows the arrivals measured after the move.
proc settle_branch { branch registers target_mean root_net } {
  set tolerance 8.0
  set branch_arrival [arrival $branch]
  set registers_mean [mean_arrival $registers]
  if { $branch_arrival eq {} || $registers_mean eq {} } {
    utl::error FLW 994 "No clock arrives at [$branch getName] or its [llength $registers] registers."
  }
  set branch_delay [expr { $registers_mean - $branch_arrival }]
  set target [expr { $target_mean - $branch_delay }]
  set old [[$branch getNet] getName]
  set nets [upper_nets $branch $root_net]
  if { ![llength $nets] || $registers_mean - $target_mean <= $tolerance } {
    utl::info FLW 992 "[$branch getName]: [llength $registers] registers\
      [format %.1f $branch_delay] ps behind it, stays ([format %+.1f [expr { $registers_mean - $target_mean }]] ps\
      from the target mean)."
    return
  }

  set index [expr { [llength $nets] - 1 }]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    if { [lindex $nets $i 1] + $::branch_step <= $target + $tolerance } {
      set index $i
      break
    }
  }
  while 1 {
    lassign [lindex $nets $index] net value
    hang_branch $branch $net 1
    update_arrivals
    set ::branch_step [expr { [arrival $branch] - [arrival [driver_iterm $net]] }]
    set offset [expr { [mean_arrival $registers] - $target_mean }]
    if { $offset <= $tolerance || $index == [llength $nets] - 1 } {
      break
    }
    unhang_branch $branch
    incr index
  }

  set count 1
  while { $offset < -$tolerance && $count < $::chain_limit } {
    lengthen_chain $branch
    update_arrivals
    incr count
    set offset [expr { [mean_arrival $registers] - $target_mean }]
  }
  utl::info FLW 989 "[$branch getName]: [llength $registers] registers\
    [format %.1f $branch_delay] ps behind it, moved from $old to [$net getName]\
    through $count buffers ([format %.1f [arrival $branch]] ps, target [format %.1f $target] ps,\
    registers [format %+.1f $offset] ps from the target mean)."
}

# Buffers of the chain that drives a branch pin
proc chain_length { branch } {
  set count 0
  set net [$branch getNet]
  while { [string match branch_buffer_*_net [$net getName]] } {
    incr count
    set net [[[[driver_iterm $net] getInst] findITerm A] getNet]
  }
  return $count
}

# One buffer fewer in a branch's chain: the one that drives the branch pin
# is removed and the branch takes its input net
proc shorten_chain { branch } {
  set net [$branch getNet]
  set inst [[driver_iterm $net] getInst]
  set input [[$inst findITerm A] getNet]
  $branch disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $branch connect $input
}

# The buffers that the first pass adds load the root's tree and move its
# free registers' mean: the first routed order-2 top's moved by 20 ps. The
# second pass lengthens or shortens each moved branch's chain against the
# new mean, while the branch's registers are off it by more than the
# tolerance.
proc retune_branch { branch registers target_mean } {
  set tolerance 8.0
  set count [chain_length $branch]
  if { !$count } {
    return
  }
  set start $count
  set offset [expr { [mean_arrival $registers] - $target_mean }]
  while { $offset < -$tolerance && $count < $::chain_limit } {
    lengthen_chain $branch
    update_arrivals
    incr count
    set offset [expr { [mean_arrival $registers] - $target_mean }]
  }
  while { $offset > $tolerance && $count > 1 } {
    shorten_chain $branch
    update_arrivals
    incr count -1
    set offset [expr { [mean_arrival $registers] - $target_mean }]
  }
  if { $count != $start } {
    utl::info FLW 983 "[$branch getName]: chain of $start buffers now $count,\
      registers [format %+.1f $offset] ps from the mean of [format %.1f $target_mean] ps."
  }
}

# Every branch below a root net, against the mean of the root's free
# registers. A branch's registers are those of its whole subtree, so that
# the clock gates inside the pclk branch are counted with it.
proc balance_branches { root_net } {
  lassign [tree_below $root_net] leaves free_registers branches
  set free_mean [mean_arrival $free_registers]
  if { $free_mean eq {} } {
    utl::error FLW 987 "No clock arrives at the [llength $free_registers] free registers below [$root_net getName]."
  }
  utl::info FLW 988 "[$root_net getName]: [llength $free_registers] free registers at\
    [format %.1f $free_mean] ps on average, [llength $branches] branches."

  foreach branch $branches {
    set branch_net [output_net [$branch getInst]]
    if { $branch_net == "NULL" } {
      continue
    }
    lassign [tree_below $branch_net] - - inner
    if { [llength $inner] } {
      utl::info FLW 993 "[$branch getName] drives [llength $inner] further branches, counted with its registers."
    }
    set registers [registers_below $branch_net]
    if { ![llength $registers] } {
      continue
    }
    settle_branch $branch $registers $free_mean $root_net
  }

  update_arrivals
  set free_mean [mean_arrival $free_registers]
  utl::info FLW 988 "[$root_net getName]: free registers at [format %.1f $free_mean] ps\
    on average after the first pass."
  foreach branch $branches {
    set branch_net [output_net [$branch getInst]]
    if { $branch_net == "NULL" } {
      continue
    }
    set registers [registers_below $branch_net]
    if { [llength $registers] } {
      retune_branch $branch $registers $free_mean
    }
  }
  return [list $branches $free_mean]
}

proc report_branches { root_net branches } {
  lassign [tree_below $root_net] - free_registers
  set free_mean [mean_arrival $free_registers]
  foreach branch $branches {
    set branch_net [output_net [$branch getInst]]
    if { $branch_net == "NULL" } {
      continue
    }
    set registers_mean [mean_arrival [registers_below $branch_net]]
    if { $registers_mean eq {} } {
      continue
    }
    set offset [expr { $registers_mean - $free_mean }]
    utl::info FLW 998 "[$branch getName]: registers at [format %.1f $registers_mean] ps,\
      [format %+.1f $offset] ps from the free registers' mean of [format %.1f $free_mean] ps."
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
set root_mean {}
foreach net [list [output_net $root_gate] [output_net $pclk_mux]] {
  lassign [balance_branches $net] branches free_mean
  if { $root_mean eq {} } {
    set root_mean $free_mean
  }
  update_arrivals
  report_branches $net $branches
}

# Lockup latches
# A lockup latch takes the clock of the register before it in the chain and
# acts on the falling edge, which comes later through the tree than the
# rising one: the first routed order-2 top had one 34 ps after its gate's
# registers and 129 ps after the top's earliest register in shift. Each is
# moved up its own tree towards the root's mean, no higher than its clock
# gate, so that it keeps the gate of the register before it.
foreach inst [$block getInsts] {
  if { ![string match scan_lockup* [$inst getName]] } {
    continue
  }
  set pin [$inst findITerm CLK]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    utl::error FLW 984 "Lockup latch [$inst getName] has no clock net."
  }
  settle_branch $pin [list $pin] $root_mean NULL
}
update_arrivals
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
  if { $lane_mean > $top_mean } {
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
