# =============================================================================
# scan_chains.tcl : top scan chains with lockup latches, after placement
# =============================================================================

# The top's own flops hang on two roots, the rate root and the pclk branch.
# Chains must differ in length by one flop at most, so a chain can pass from
# one root to the other, and it does so through a lockup latch clocked by
# the root that it leaves.
source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set exclude $::env(SCAN_EXCLUDE)
set ::lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# -----------------------------------------------------------------------------
# Flops by x, split into one strip a chain
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] &&
    ![scan_excluded [$inst getName] $exclude] } {
    lappend flops [list [lindex [$inst getLocation] 0] $inst [scan_clock_root $inst]]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set roots [lsort -unique [lmap entry $flops { lindex $entry 2 }]]
utl::info FLW 960 "$count scan flops on [llength $roots] roots: $roots."

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# Within a strip the flops of each root are ordered as wedges around the
# chain's ports, one root after the other, so a chain crosses between roots
# once at most. A synchronizer's first stage never ends a chain.
proc chain_order { members scan_in } {
  set box [[lindex [[[ord::get_db_block] findBTerm $scan_in] getBPins] 0] getBBox]
  set origin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set origin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set by_root {}
  foreach entry $members {
    dict lappend by_root [lindex $entry 2] [lindex $entry 1]
  }
  set ordered {}
  foreach root [lsort [dict keys $by_root]] {
    lappend ordered {*}[scan_order [dict get $by_root $root] $origin_x $origin_y 1 8]
  }
  if { [regexp {sync.*stage1} [[lindex $ordered end] getName]] } {
    set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
  }
  return $ordered
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# The top's own chains start at scan inputs that the RTL leaves unread, so
# the flow's port buffering passes them by, and the chain's first flop would
# meet the port directly: in run r12-make-b the reorder after the tree
# joined scan_in[3] straight to a flop, and sign-off's port check failed.
# Each gets a buffer of its own beside the port. It is not held: hold repair
# pads the path behind it, and cannot insert on a port net whose only load
# is held (RSZ-3009 in a trial of the tree stage).
proc chain_input { chain } {
  set block [ord::get_db_block]
  set name "scan_in\[$chain\]"
  set port_net [scan_port_net $name]
  foreach iterm [$port_net getITerms] {
    utl::error FLW 917 "$name already drives [[$iterm getInst] getName] before its chain is stitched."
  }
  set buffer [odb::dbInst_create $block \
    [[ord::get_db] findMaster $::env(SCAN_INPUT_BUFFER)] "scan_in_${chain}_buffer"]
  set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set pin [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc chain_stitch { chain flops } {
  set block [ord::get_db_block]
  set previous [chain_input $chain]
  set previous_root ""
  set previous_flop "NULL"
  set lockups 0

  foreach flop $flops {
    set root [scan_clock_root $flop]
    if { $previous_root ne "" && $root ne $previous_root } {
      set latch [odb::dbInst_create $block $::lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    set input [$flop findITerm SI]
    scan_release_input $flop $input
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
    set previous_root $root
    set previous_flop $flop
  }

  # The RTL ties the scan output low, directly or through the port buffer.
  # The tie goes and the last flop drives the port.
  set port_net [scan_port_net "scan_out\[$chain\]"]
  set driver [scan_driver $port_net]
  if { $driver == "NULL" } {
    utl::error FLW 962 "scan_out\[$chain\] has no driver."
  }
  set inst [$driver getInst]
  if { [scan_is_tie $inst] } {
    $driver disconnect
    odb::dbInst_destroy $inst
    set buffer [odb::dbInst_create $block \
      [[ord::get_db] findMaster $::env(SCAN_OUTPUT_BUFFER)] "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$previous_flop getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    set input [$inst findITerm A]
    set tie [expr { $input == "NULL" ? "NULL" : [scan_driver [$input getNet]] }]
    if { $tie == "NULL" || ![scan_is_tie [$tie getInst]] } {
      utl::error FLW 963 "scan_out\[$chain\] is driven by [$inst getName], not by a constant."
    }
    $input disconnect
    $input connect $previous
    scan_remove_if_unloaded [$tie getInst]
  }
  return $lockups
}

for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $count / $chains }]
  set last [expr { ($chain + 1) * $count / $chains - 1 }]
  set ordered [chain_order [lrange $flops $first $last] "scan_in\[$chain\]"]
  set lockups [chain_stitch $chain $ordered]
  utl::info FLW 964 "Chain $chain: scan_in\[$chain\] to scan_out\[$chain\] through\
    [llength $ordered] flops and $lockups lockup latches."
}

# -----------------------------------------------------------------------------
# Spare groups
# -----------------------------------------------------------------------------
# The chains are stitched above, and the spare flops stay out of them.
source [file join [file dirname [info script]] .. common spares.tcl]
spare_insert_groups [spare_grid] root_clk
