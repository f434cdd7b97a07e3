# =============================================================================
# scan.tcl : scan flop replacement and chain stitching by placement
# =============================================================================

# ASAP7's only rising-edge scan flop, SDFH, has QN alone, so every chain
# inverts at each flop. Synthesis maps every plain flop to DFFHQN, and each
# becomes the SDFH of the same drive. Flops of other masters (the
# synchronizers' falling-edge and set-reset flops) are never replaced.

proc scan_excluded { name exclude } {
  foreach pattern $exclude {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc scan_port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 901 "Scan port $name is missing."
  }
  return [$bterm getNet]
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_is_tie { inst } {
  return [string match "TIE*" [[$inst getMaster] getName]]
}

# Buffers and delay cells that repair puts on a net
proc scan_is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match "BUF*" $master] || [string match "HB*" $master] }]
}

proc scan_remove_if_unloaded { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# Replace every DFFHQN outside the excluded instances by the SDFH of the same
# drive and flavour, and join its scan enable to scan_en.
proc scan_replace_flops { exclude } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [scan_port_net scan_en]
  set replaced 0
  set kept {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour] } {
      continue
    }
    set name [$inst getName]
    if { [scan_excluded $name $exclude] } {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if { $scan_master == "NULL" } {
      utl::error FLW 902 "No scan flop SDFHx${drive}_ASAP7_75t_${flavour} for $name."
    }

    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_en

    # Until the chains are stitched, each flop shifts its own output, which
    # keeps every scan input driven and timed.
    set output [dict get $nets QN]
    if { $output == "NULL" } {
      set output [odb::dbNet_create $block "${name}_scan"]
      [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect $output
    incr replaced
  }

  utl::info FLW 903 "Replaced $replaced flops by scan flops, [llength $kept] DFFHQN flops excluded."
  foreach name $kept {
    utl::info FLW 904 "  not in scan: $name"
  }
}

# Clock gates inferred in synthesis have their test enable tied low. Join it
# to scan_en, so that shift reaches every gated register.
proc scan_connect_clock_gates { } {
  set block [ord::get_db_block]
  set scan_en [scan_port_net scan_en]
  set joined 0

  foreach inst [$block getInsts] {
    if { ![string match "ICG*" [[$inst getMaster] getName]] } {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if { $net == "NULL" } {
      utl::error FLW 905 "Clock gate [$inst getName] has no test enable."
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" || ![scan_is_tie [$driver getInst]] } {
      continue
    }
    $test_enable disconnect
    $test_enable connect $scan_en
    scan_remove_if_unloaded [$driver getInst]
    incr joined
  }

  utl::info FLW 906 "Joined the test enable of $joined inferred clock gates to scan_en."
}

# The head of a flop's clock: its driver, followed back through clock gates
# to the first cell that is not one. Chains stay within one such root.
proc scan_clock_root { flop } {
  set net [[$flop findITerm CLK] getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if { $clock_input == "NULL" || [[$clock_input getNet] getBTerms] != "" } {
      return [$inst getName]
    }
    set net [$clock_input getNet]
  }
  return [$inst getName]
}

# Order the flops of one chain as a fan of wedges around the chain's ports:
# out along the first wedge, back along the second, and so on. An even number
# of wedges brings the chain back beside its scan output.
proc scan_order { flops origin_x origin_y direction wedges } {
  set pi 3.14159265358979
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set dx [expr { $direction * ($x - $origin_x) }]
    set dy [expr { $y - $origin_y }]
    set angle [expr { atan2($dy, max($dx, 0)) }]
    set wedge [expr { min($wedges - 1, int($angle / ($pi / 2) * $wedges)) }]
    set radius [expr { hypot($dx, $dy) }]
    if { $wedge % 2 } {
      set radius [expr { -$radius }]
    }
    lappend keyed [list $wedge $radius $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Free a scan input that still shifts its own flop's output, directly or
# through buffers that repair put in, and remove buffers left without load.
proc scan_release_input { flop input } {
  set net [$input getNet]
  set source [scan_driver $net]
  while { $source != "NULL" && [scan_is_buffer [$source getInst]] } {
    set source [scan_driver [[[$source getInst] findITerm A] getNet]]
  }
  if { $source == "NULL" || [$source getInst] != $flop } {
    utl::error FLW 907 "[$flop getName] is already in a chain."
  }
  $input disconnect
  set driver [scan_driver $net]
  while { [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] &&
    [scan_is_buffer [$driver getInst]] } {
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    set driver [scan_driver $net]
  }
}

proc scan_chain_connect { flops scan_in scan_out } {
  set block [ord::get_db_block]

  set previous [scan_port_net $scan_in]
  foreach flop $flops {
    set input [$flop findITerm SI]
    set output [$flop findITerm QN]
    scan_release_input $flop $input
    $input connect $previous
    set previous [$output getNet]
  }

  # The scan output is tied low in the RTL, directly or through the port
  # buffer. The tie goes and the last flop drives the port.
  set port_net [scan_port_net $scan_out]
  set driver [scan_driver $port_net]
  if { $driver == "NULL" } {
    utl::error FLW 908 "$scan_out has no driver."
  }
  set inst [$driver getInst]
  if { [scan_is_tie $inst] } {
    $driver disconnect
    odb::dbInst_destroy $inst
    set buffer [odb::dbInst_create $block \
      [[ord::get_db] findMaster $::env(SCAN_OUTPUT_BUFFER)] "[string map {[ _ ] {}} $scan_out]_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    return
  }
  set input [$inst findITerm A]
  if { $input == "NULL" } {
    utl::error FLW 909 "$scan_out is driven by [$inst getName], not by a constant."
  }
  set tie [scan_driver [$input getNet]]
  if { $tie == "NULL" || ![scan_is_tie [$tie getInst]] } {
    utl::error FLW 909 "$scan_out is driven by [$inst getName], not by a constant."
  }
  $input disconnect
  $input connect $previous
  scan_remove_if_unloaded [$tie getInst]
}

# Stitch the placed scan flops into one chain per scan port pair. The flops
# are split at their median x, so chain k serves the k-th strip from the west.
proc scan_stitch_chains { chains exclude wedges } {
  set block [ord::get_db_block]
  set flops {}
  set roots {}
  foreach inst [$block getInsts] {
    if { ![string match "SDFH*" [[$inst getMaster] getName]] } {
      continue
    }
    if { [scan_excluded [$inst getName] $exclude] } {
      continue
    }
    lappend flops [list [lindex [$inst getLocation] 0] $inst]
    dict incr roots [scan_clock_root $inst]
  }

  if { [dict size $roots] != 1 } {
    utl::error FLW 910 "Scan flops hang on [dict size $roots] clock roots ([dict keys $roots]), and chains have no lockup latches."
  }

  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]

  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $count / $chains }]
    set last [expr { ($chain + 1) * $count / $chains - 1 }]
    set members {}
    foreach entry [lrange $flops $first $last] {
      lappend members [lindex $entry 1]
    }

    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set box [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]
    set origin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set origin_y [$box yMax]
    set sum 0
    foreach member $members {
      incr sum [lindex [$member getLocation] 0]
    }
    set direction [expr { $sum / [llength $members] < $origin_x ? -1 : 1 }]
    set ordered [scan_order $members $origin_x $origin_y $direction $wedges]
    scan_chain_connect $ordered $scan_in $scan_out
    utl::info FLW 911 "Chain $chain: $scan_in to $scan_out through [llength $ordered] flops."
  }
}

# The next element of a chain after net, followed through the buffers and
# delay cells that repair put in: a scan flop's SI, a lockup latch's D, or
# the input of the buffer that drives the scan output
proc scan_next_element { net scan_out } {
  set nets [list $net]
  for { set depth 0 } { $depth < 16 && [llength $nets] } { incr depth } {
    set further {}
    foreach current $nets {
      foreach load [$current getITerms] {
        if { [$load isOutputSignal] } {
          continue
        }
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if { $pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]] } {
          return [list flop $inst]
        }
        if { $pin eq "D" && [string match scan_lockup_* [$inst getName]] } {
          return [list lockup $inst]
        }
        if { [scan_is_buffer $inst] } {
          set output [[$inst findITerm Y] getNet]
          if { $output == "NULL" } {
            continue
          }
          foreach bterm [$output getBTerms] {
            if { [$bterm getName] eq $scan_out } {
              return [list out $load]
            }
          }
          lappend further $output
        }
      }
    }
    set nets $further
  }
  return {}
}

# Joins pin to net, releasing its old connection and any repair buffer left
# without load
proc scan_reconnect { pin net } {
  set old [$pin getNet]
  if { $old == $net } {
    return
  }
  $pin disconnect
  $pin connect $net
  if { $old == "NULL" } {
    return
  }
  set driver [scan_driver $old]
  while { $driver != "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]] &&
    [scan_is_buffer [$driver getInst]] } {
    set buffer [$driver getInst]
    set old [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    set driver [scan_driver $old]
  }
}

# Reorder each chain by clock leaf once the tree is built. Within every run
# of flops between lockup latches, the flops of one leaf follow each other,
# and the leaves keep the order of their flops' mean place in the chain, so
# that shift paths cross from one leaf to another once a leaf.
proc scan_order_by_leaf { chains } {
  set block [ord::get_db_block]
  set moved 0
  set hops_before 0
  set hops_after 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set scan_out "scan_out\[$chain\]"
    set net [scan_port_net "scan_in\[$chain\]"]
    set runs {}
    set run {}
    set inputs [list $net]
    set ends {}
    for { set guard 0 } { $guard < 100000 } { incr guard } {
      set next [scan_next_element $net $scan_out]
      if { ![llength $next] } {
        utl::error FLW 912 "Chain $chain breaks after [$net getName]."
      }
      lassign $next kind element
      if { $kind eq "flop" } {
        # A run starts where its first flop hangs now, behind the port's or
        # the lockup latch's buffers, so that reordering keeps them.
        if { ![llength $run] } {
          lset inputs end [[$element findITerm SI] getNet]
        }
        lappend run $element
        set net [[$element findITerm QN] getNet]
        continue
      }
      lappend runs $run
      set run {}
      if { $kind eq "out" } {
        lappend ends $element
        break
      }
      lappend ends [$element findITerm D]
      set net [[$element findITerm Q] getNet]
      lappend inputs $net
    }
    foreach flops $runs input $inputs end $ends {
      set leaves {}
      set index 0
      foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
        incr index
      }
      set keyed {}
      dict for {leaf members} $leaves {
        set sum 0
        foreach member $members {
          incr sum [lindex $member 0]
        }
        lappend keyed [list [expr { double($sum) / [llength $members] }] $members]
      }
      set ordered {}
      foreach entry [lsort -real -index 0 $keyed] {
        foreach member [lindex $entry 1] {
          lappend ordered [lindex $member 1]
        }
      }
      set previous_leaf ""
      foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        if { $previous_leaf ne "" && $leaf ne $previous_leaf } {
          incr hops_before
        }
        set previous_leaf $leaf
      }
      if { [regexp {sync.*stage1} [[lindex $ordered end] getName]] && [llength $ordered] > 1 } {
        set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
      }
      set previous $input
      set previous_leaf ""
      foreach flop $ordered old $flops {
        if { $flop ne $old } {
          incr moved
        }
        set leaf [[$flop findITerm CLK] getNet]
        if { $previous_leaf ne "" && $leaf ne $previous_leaf } {
          incr hops_after
        }
        set previous_leaf $leaf
        scan_reconnect [$flop findITerm SI] $previous
        set previous [[$flop findITerm QN] getNet]
      }
      scan_reconnect $end $previous
    }
  }
  utl::info FLW 913 "Chains ordered by clock leaf: $moved flops moved, shift hops between\
    leaves from $hops_before to $hops_after."
}
