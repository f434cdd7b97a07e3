# =============================================================================
# eco.tcl : repair of the routed block on extracted parasitics
# =============================================================================

# Runs after detailed routing and before fill, as the routed database's ECO
# stage. The block is extracted with the kit's rules and timed as sign-off
# times it. Only what misses is repaired. In the clock tree, the buffers of
# branches that routing made late take the SLVT flavor, clock gates whose
# registers routing left early get delay after the gate (where the block's
# file names a root gate), registers whose clock pin misses the slew
# limit get a leaf buffer of their own, and a lockup latch that opens after
# the latest register of its clock gets SLVT cells on its own branch (where
# the block's file names the clock). Then slew
# and capacitance, setup and hold are repaired. Cells that repair leaves
# alone are locked while the new and resized ones are legalized, and only
# the nets whose pins changed, or whose cells were added, resized or moved,
# lose their wires and are routed again: every other wire, the clock
# tree's included, stays as detailed routing left it. A second round
# repairs the slew and capacitance of the new wires. Nothing is done when
# no data path misses. The block's own file sets eco_margins before
# sourcing this one.

set block [ord::get_db_block]
set ::eco_dir [file dirname [info script]]

# A restart that needs only the procedures sets eco_define_only.
set ::eco_run [expr { ![info exists ::eco_define_only] }]

# The detailed-route session applies no dont-use list, so this stage's
# repair could take any cell of the libraries: release 1.2's top (run
# r12-top-f) carried ten HB1xp67 delay cells as slew repeaters from it. The
# flow's list is applied here as in every other repair stage.
if { ![info exists ::env(DONT_USE_CELLS)] || [string trim $::env(DONT_USE_CELLS)] eq "" } {
  utl::error FLW 916 "ECO: no dont-use list (DONT_USE_CELLS) in the environment."
}
set_dont_use $::env(DONT_USE_CELLS)

# The database as detailed routing left it, so that the stage can be
# repeated from here without routing again.
if { $::eco_run } {
  write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
}

# Extraction
# Extraction drops the router's patch wires from the database it runs on, so
# a written copy is extracted in a session of its own.
proc eco_extract { name } {
  set db $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  write_db $db
  set ::env(ECO_EXTRACT_DB) $db
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    [file join $::eco_dir eco_extract.tcl] >@ stdout 2>@ stderr
  file delete $db

  # One read a corner. A single read in a session of both corners reduces
  # the fast corner's nets with the slow corner's pin capacitances, which on
  # a routed top put the clocks 12.9 ps early at FF and read the lanes'
  # output paths 8.7 ps optimistic and their input paths 11.3 ps pessimistic
  # for hold (record *Global-route parasitics of the release top*).
  if { [info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1 } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

proc eco_figures { label } {
  set figures [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    setup [expr { [sta::worst_slack_cmd max] * 1e12 }] \
    hold [expr { [sta::worst_slack_cmd min] * 1e12 }]]
  utl::info FLW 960 "ECO $label: [dict get $figures slew] slew and\
    [dict get $figures capacitance] capacitance violations, worst setup\
    [format %.1f [dict get $figures setup]] ps, worst hold [format %.1f [dict get $figures hold]] ps."
  return $figures
}

# The constraints as the clock stage left them, with the tree built
proc eco_constraints { } {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
}

if { $::eco_run } {
  eco_constraints
  eco_extract 5_2_route_eco_before
  set before [eco_figures before]

  if { [dict get $before slew] == 0 && [dict get $before capacitance] == 0 &&
    [dict get $before setup] >= 0 && [dict get $before hold] >= 0 } {
    utl::info FLW 961 "ECO: nothing to repair."
    return
  }
}

# Cells as routed, to find what a round adds, resizes or moves
proc eco_cells { } {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $placed
}

proc eco_changed { placed } {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name] } {
      lassign [dict get $placed $name] location master
      if { $location eq [$inst getLocation] && $master eq [[$inst getMaster] getName] } {
        continue
      }
    }
    dict set changed $name 1
  }
  return $changed
}

# Each routed net's pins, to find the nets that a round reconnects
proc eco_routed_net { net } {
  return [expr { [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] }]
}

proc eco_net_pins { net } {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc eco_nets { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [eco_routed_net $net] } {
      dict set pins [$net getName] [eco_net_pins $net]
    }
  }
  return $pins
}

# The delay cells serve hold repair only: as repeaters on a long wire they
# make slow, weak drivers (HB1xp67 at 365 ps of slew on the first top whose
# slew repair could use them).
set ::eco_delay_cells [get_lib_cells */HB*xp67*]

proc eco_repair_hold { } {
  unset_dont_use $::eco_delay_cells
  repair_timing -hold -setup_margin 0 -hold_margin [dict get $::eco_margins hold]
  set_dont_use $::eco_delay_cells
}

# Repair sizes a net's repeaters by the Steiner tree of its pins, so a net
# whose routed wire is far slower keeps its slew miss (a placed OA21x2
# reached a load 60 um away at 589 ps). Each net that still misses on the
# extracted parasitics gets a strong buffer halfway between its driver and
# its loads.
proc eco_buffer_slow_nets { round } {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq {} } {
      utl::warn FLW 967 "ECO: no pin $name for its slew miss."
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }

  set inserted 0
  dict for { name net } $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set db_net [sta::sta_to_db_net $net]
    if { [llength $driver] != 1 || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL" } {
      utl::warn FLW 968 "ECO: the slew miss on $name has no single free driver."
      continue
    }
    set driver_x 0.0
    set driver_y 0.0
    set load_x 0.0
    set load_y 0.0
    set loads 0
    foreach iterm [$db_net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if { !$found } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        set driver_x $pin_x
        set driver_y $pin_y
      } else {
        set load_x [expr { $load_x + $pin_x }]
        set load_y [expr { $load_y + $pin_y }]
        incr loads
      }
    }
    if { $loads == 0 } {
      continue
    }
    set x [ord::dbu_to_microns [expr { round(($driver_x + $load_x / $loads) / 2) }]]
    set y [ord::dbu_to_microns [expr { round(($driver_y + $load_y / $loads) / 2) }]]
    incr inserted
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -location [list $x $y] \
      -buffer_name eco${round}_slew_$inserted -net_name eco${round}_slew_net_$inserted
  }
  utl::info FLW 969 "ECO: $inserted slow nets buffered."
}

# Registers below a clock net, through buffers, inverters and clock gates
proc eco_clock_registers { net } {
  if { [info exists ::eco_below([$net getName])] } {
    return $::eco_below([$net getName])
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master] } {
      lappend registers [$inst getName]
    } elseif { [regexp {^(BUF|INV|ICG)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend registers {*}[eco_clock_registers [$output getNet]]
        }
      }
    }
  }
  set ::eco_below([$net getName]) $registers
  return $registers
}

# A branch that routing made slow leaves its registers late against the
# rest of their tree (the wire to four level-5 buffers of the top's root
# tree was routed at 2.5 times the capacitance of an earlier route, and 59
# port registers came 50 to 60 ps after the mean). Each buffer whose
# registers are at least three quarters late by more than late_ps takes
# the SLVT flavor of its cell. The flavors share one layout, so no wire
# changes.
proc eco_speed_late_branches { late_ps } {
  array unset ::eco_below
  set arrivals [dict create]
  foreach register [all_registers -edge_triggered] {
    if { ![regexp {^(SDF|DFF)} [get_property $register ref_name]] } {
      continue
    }
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if { $pin eq {} } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } {
      dict set arrivals [[sta::sta_to_db_inst $register] getName] $arrival
    }
  }

  set block [ord::get_db_block]
  set swapped 0
  foreach root [$block getNets] {
    set driver [$root getFirstOutput]
    if { [$root getSigType] ne "CLOCK" || $driver == "NULL" ||
      [regexp {^BUF|^INV} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set total 0.0
    set count 0
    foreach register [eco_clock_registers $root] {
      if { [dict exists $arrivals $register] } {
        set total [expr { $total + [dict get $arrivals $register] }]
        incr count
      }
    }
    if { $count < 100 } {
      continue
    }
    set mean [expr { $total / $count }]

    set pending [list $root]
    while { [llength $pending] } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [$iterm isOutputSignal] || ![regexp {^BUF} $master] } {
          continue
        }
        set output [$inst getFirstOutput]
        if { $output == "NULL" || [$output getNet] == "NULL" } {
          continue
        }
        lappend pending [$output getNet]
        set late 0
        set known 0
        foreach register [eco_clock_registers [$output getNet]] {
          if { [dict exists $arrivals $register] } {
            incr known
            if { [dict get $arrivals $register] > $mean + $late_ps } {
              incr late
            }
          }
        }
        if { $known == 0 || $late < 0.75 * $known || ![regexp {_[LR]$} $master] } {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster [regsub {_[LR]$} $master _SL]]
        incr swapped
      }
    }
  }
  utl::info FLW 972 "ECO: $swapped clock buffers of late branches take the SLVT flavor."
}

# -----------------------------------------------------------------------------
# Gated branches against the free tree, after routing
# -----------------------------------------------------------------------------
# The clock stage balances each clock gate's branch against the root's free
# registers on wires estimated from placement, at the slow corner. Routing
# then lengthens the nets of the root's tree and of each branch by different
# amounts, and wire delay, the same at every corner, takes a larger share
# at the fast corner, so a branch can come out early at both corners. Each
# branch whose registers are early against the mean of the free registers
# at every corner, by more than early_ps, gets buffers between its clock
# gate and the branch, one delay step at a time, for as long as its worst corner comes
# nearer the free mean and none of its registers passes the latest free
# register at any corner. Arrivals are read for one clock, with its clock
# paths only, and for each corner of the session apart.

# Late clock arrival of clock at a pin, in ps from its source edge, per
# corner, as a dict corner -> arrival
proc eco_corner_arrivals { pin clock { transition rise } } {
  set arrivals [dict create]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition max]
  while { [$paths has_next] } {
    set path [$paths next]
    set tag [$path tag]
    if { ![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} $tag -> corner name mark] ||
      $name ne $clock } {
      continue
    }
    set edge [expr { $mark eq "^" ? "rise" : "fall" }]
    set value [expr { ([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12 }]
    if { ![dict exists $arrivals $corner] || $value > [dict get $arrivals $corner] } {
      dict set arrivals $corner $value
    }
  }
  $paths finish
  return $arrivals
}

# Net on a cell's output pin, or NULL
proc eco_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Registers below a clock net through buffers and inverters, and the clock
# gates met on the way
proc eco_free_tree { net } {
  set registers {}
  set gates {}
  set pending [list $net]
  while { [llength $pending] } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] } {
        lappend registers [$inst getName]
      } elseif { [regexp {^(BUF|INV)} $master] } {
        set output [eco_output_net $inst]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { [regexp {^ICG} $master] && [eco_output_net $inst] != "NULL" } {
        lappend gates $inst
      }
    }
  }
  return [list $registers $gates]
}

# Mean, earliest and latest arrival at registers' clock pins, per corner,
# as a dict corner -> {mean earliest latest}
proc eco_register_arrivals { registers clock } {
  # The path iterator reads arrivals as last found: a search brings them up
  # to date after a change.
  sta::worst_slack_cmd max
  set values [dict create]
  foreach name $registers {
    set pin [get_pins -quiet [string map {\\ {}} $name]/CLK]
    if { $pin eq {} } {
      continue
    }
    dict for { corner value } [eco_corner_arrivals $pin $clock] {
      dict lappend values $corner $value
    }
  }
  set figures [dict create]
  dict for { corner list } $values {
    set sum 0.0
    foreach value $list {
      set sum [expr { $sum + $value }]
    }
    dict set figures $corner [list [expr { $sum / [llength $list] }] \
      [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
  }
  return $figures
}

proc eco_format_figures { figures } {
  set text {}
  dict for { corner figure } $figures {
    lassign $figure mean earliest latest
    lappend text "$corner [format %.1f $mean] ([format %.1f $earliest] to [format %.1f $latest])"
  }
  return [join $text ", "]
}

# Distance of a branch's mean from the free mean at its worst corner, and
# whether one of its registers passes the latest free register
proc eco_branch_cost { figures free } {
  set worst 0.0
  set late 0
  dict for { corner figure } $figures {
    lassign $figure mean - latest
    lassign [dict get $free $corner] free_mean - free_latest
    set worst [expr { max($worst, abs($mean - $free_mean)) }]
    if { $latest > $free_latest } {
      set late 1
    }
  }
  return [list $worst $late]
}

# A buffer between a clock gate and its branch, beside the gate. The gate
# keeps its routed clock input; only its short output net changes.
proc eco_delay_clock_pin { gate name } {
  set block [ord::get_db_block]
  set output_pin {}
  foreach iterm [$gate getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set output_pin $iterm
    }
  }
  set branch_net [$output_pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_branch_delay_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $output_pin disconnect
  $output_pin connect $net
  foreach pin [$buffer getITerms] {
    if { [$pin isInputSignal] } {
      $pin connect $net
    } elseif { [$pin isOutputSignal] } {
      $pin connect $branch_net
    }
  }
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Takes the buffer nearest the gate out again
proc eco_undelay_clock_pin { gate name } {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set net [$block findNet ${name}_net]
  set branch_net NULL
  foreach pin [$buffer getITerms] {
    if { [$pin isOutputSignal] } {
      set branch_net [$pin getNet]
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm [$gate getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] == $net } {
      $iterm disconnect
      $iterm connect $branch_net
    }
  }
  odb::dbNet_destroy $net
}

proc eco_balance_gated_branches { root_gate clock early_ps } {
  set block [ord::get_db_block]
  set gate_inst [$block findInst $root_gate]
  if { $gate_inst == "NULL" } {
    utl::error FLW 955 "ECO: no root gate $root_gate."
  }
  lassign [eco_free_tree [eco_output_net $gate_inst]] free gates
  set free_figures [eco_register_arrivals $free $clock]
  if { [dict size $free_figures] == 0 } {
    utl::error FLW 956 "ECO: no $clock arrival at the [llength $free] free registers below $root_gate."
  }
  utl::info FLW 957 "ECO: [llength $free] free registers of $clock below $root_gate:\
    [eco_format_figures $free_figures]."
  set delayed 0
  foreach gate $gates {
    lassign [eco_free_tree [eco_output_net $gate]] registers
    if { ![llength $registers] } {
      continue
    }
    set figures [eco_register_arrivals $registers $clock]
    set early 1
    dict for { corner figure } $free_figures {
      if { ![dict exists $figures $corner] ||
        [lindex [dict get $figures $corner] 0] > [lindex $figure 0] - $early_ps } {
        set early 0
      }
    }
    if { !$early } {
      continue
    }
    set before [eco_format_figures $figures]
    # One buffer at a time, each measured, while the worst corner comes
    # nearer the free mean and no register passes the latest free one
    set base "eco_branch_delay_[incr delayed]"
    lassign [eco_branch_cost $figures $free_figures] cost
    set count 0
    while { $count < 8 } {
      incr count
      eco_delay_clock_pin $gate ${base}_$count
      set shifted [eco_register_arrivals $registers $clock]
      lassign [eco_branch_cost $shifted $free_figures] next_cost late
      if { !$late && $next_cost >= $cost && $count < 8 } {
        # A first buffer that moves the branch too little on its own is
        # given one more before the branch is left as it is.
        incr count
        eco_delay_clock_pin $gate ${base}_$count
        set further [eco_register_arrivals $registers $clock]
        lassign [eco_branch_cost $further $free_figures] further_cost late
        if { !$late && $further_cost < $cost } {
          set figures $further
          set cost $further_cost
          continue
        }
        eco_undelay_clock_pin $gate ${base}_$count
        incr count -1
      }
      if { $late || $next_cost >= $cost } {
        eco_undelay_clock_pin $gate ${base}_$count
        incr count -1
        break
      }
      set figures $shifted
      set cost $next_cost
    }
    if { $count == 0 } {
      incr delayed -1
      utl::info FLW 958 "ECO: [$gate getName], [llength $registers] registers at $before,\
        stays (a buffer would move it to [eco_format_figures $shifted])."
      sta::worst_slack_cmd max
      continue
    }
    utl::info FLW 959 "ECO: [$gate getName], [llength $registers] registers at $before,\
      $count buffers after its gate, now [eco_format_figures $figures]."
  }
  utl::info FLW 954 "ECO: free registers now at [eco_format_figures [eco_register_arrivals $free $clock]]."
}

# A register whose clock pin misses the slew limit sits far out on its
# leaf net (the pclk leaves reach the synchronizers beside each root). The
# registers of such a net that miss are given a leaf buffer of their own,
# placed at their centroid. Clock gates keep their branch nets. The buffer
# is a stage in series, so it takes the SLVT flavor: on release 1.3's top
# (run r13-b) the LVT buffer left two registers 22 ps after the latest of
# the rest of the root tree at SS in the rate modes. A copy of the net's
# driver on the driver's own input net, tried in its place on r13-b's
# detailed route, hung the long wire on the tree's upper nets and left 31
# slew misses and -228.6 ps of setup after round 1.
proc eco_split_clock_leaves { limit_ps } {
  set nets [dict create]
  foreach register [all_registers -edge_triggered] {
    if { ![regexp {^(SDF|DFF)} [get_property $register ref_name]] } {
      continue
    }
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if { $pin eq {} } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew eq "INF" || $slew <= $limit_ps } {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict lappend nets [get_full_name $net] $pin
  }

  set inserted 0
  dict for { name pins } $nets {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr { $x + $pin_x }]
      set y [expr { $y + $pin_y }]
    }
    set count [llength $pins]
    set x [ord::dbu_to_microns [expr { round($x / $count) }]]
    set y [ord::dbu_to_microns [expr { round($y / $count) }]]
    incr inserted
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clock_leaf_$inserted -net_name eco_clock_leaf_net_$inserted
  }
  utl::info FLW 970 "ECO: $inserted clock leaf buffers for registers over $limit_ps ps of clock slew."
}

# A scan chain's lockup latch is open while its clock is low, so it acts at
# the clock's fall, and on the top's pclk leg that edge comes 30 ps after
# the rise: the AO22 clock muxes and the clock gates fall slower than they
# rise (release 1.3's top, run r13-b, shift at SS: scan_lockup_0_0 at
# 466.2 ps against 435.6 ps for the rise, the latest sink of the top's tree
# by 0.9 ps). Where a lockup latch's fall comes after the latest rise at
# the edge-triggered registers of the same clock, at either corner, the
# buffers and clock gates between the latch and the nearest other cell take
# their SLVT flavor, nearest the latch first, until it no longer does. Only
# cells whose registers are few (a branch of its own) are swapped, and held
# cells never. The flavors share one layout, so no wire changes.
proc eco_speed_lockup_branches { clock pattern } {
  sta::worst_slack_cmd max
  set latest [dict create]
  foreach register [all_registers -edge_triggered] {
    if { ![regexp {^(SDF|DFF)} [get_property $register ref_name]] ||
      [regexp {(^|/)spare_} [get_full_name $register]] } {
      continue
    }
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if { $pin eq {} } {
      continue
    }
    dict for { corner value } [eco_corner_arrivals $pin $clock] {
      if { ![dict exists $latest $corner] || $value > [dict get $latest $corner] } {
        dict set latest $corner $value
      }
    }
  }

  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    if { ![string match $pattern [$inst getName]] } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    set net [[$inst findITerm CLK] getNet]
    while { $net != "NULL" } {
      sta::worst_slack_cmd max
      set late 0
      dict for { corner value } [eco_corner_arrivals $pin $clock fall] {
        if { [dict exists $latest $corner] && $value > [dict get $latest $corner] } {
          set late 1
        }
      }
      if { !$late } {
        break
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if { ![regexp {^(BUF|ICG)} $master] || [$cell isDoNotTouch] ||
        [llength [eco_clock_registers $net]] > 64 } {
        break
      }
      if { [regexp {_[LR]$} $master] } {
        $cell swapMaster [[ord::get_db] findMaster [regsub {_[LR]$} $master _SL]]
        incr swapped
      }
      set net NULL
      foreach iterm [$cell getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} } {
          set net [$iterm getNet]
        }
      }
    }
    set figures {}
    dict for { corner value } [eco_corner_arrivals $pin $clock fall] {
      lappend figures "$corner [format %.1f $value] (latest register [format %.1f [dict get $latest $corner]])"
    }
    utl::info FLW 973 "ECO: lockup latch [$inst getName] opens at [join $figures {, }]."
  }
  utl::info FLW 974 "ECO: $swapped clock cells ahead of lockup latches take the SLVT flavor."
}

# Only new and resized cells move: every cell that repair left alone is
# locked while detailed placement legalizes the rest. Should that fail,
# placement is legalized with every cell free, as the stage did before.
proc eco_place { placed } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    set name [$inst getName]
    if { ![dict exists $placed $name] } {
      continue
    }
    lassign [dict get $placed $name] location master
    if { $location eq [$inst getLocation] && $master eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch { detailed_placement } message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if { $failed } {
    utl::warn FLW 964 "ECO: legalization with unchanged cells locked failed\
      ($message); every cell is legalized."
    detailed_placement
  }
  check_placement -verbose
}

proc eco_release_pin { round pin } {
  set block [ord::get_db_block]
  set separator [string last / $pin]
  set inst_name [string range $pin 0 [expr { $separator - 1 }]]
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if { $inst == "NULL" } {
    error "ECO round $round: no instance for pin $pin"
  }
  set net [[$inst findITerm [string range $pin [expr { $separator + 1 }] end]] getNet]
  set wire [$net getWire]
  if { $wire == "NULL" } {
    error "ECO round $round: $pin has no access point and its net no wire"
  }
  odb::dbWire_destroy $wire
  utl::warn FLW 965 "ECO round $round: $pin had no access point, so the wire of\
    [$net getName] is removed and routing is run again."
}

# The router keeps unchanged wires even where a new route shorts them, so
# every signal net that a violation names loses its wire and is routed again.
proc eco_release_violations { round } {
  set block [ord::get_db_block]
  set file [open $::env(REPORTS_DIR)/5_route_eco${round}_drc.rpt]
  set report [read $file]
  close $file
  set names [dict create]
  foreach { match name } [regexp -all -inline -- {net:(\S+)} $report] {
    dict set names $name 1
  }
  set destroyed 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if { $net == "NULL" || ![eco_routed_net $net] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::warn FLW 966 "ECO round $round: routing ends with [detailed_route_num_drvs]\
    violations, so the wires of the $destroyed nets they name are removed and\
    routing is run again."
}

# Should the routes of the changed nets still hold violations after two
# passes, every signal and clock wire is removed and the block is routed
# again in full on the global routes, as detailed routing first did. On the
# top, a round whose passes began on a database read back from disk stayed
# at 529 violations through a pass, its violations between unchanged and new
# wires left alone by the router.
proc eco_route_everything { round } {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![eco_routed_net $net] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  utl::warn FLW 952 "ECO round $round: [detailed_route_num_drvs] violations after two\
    passes, so all $removed wires are removed and the block is routed again in full."
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco${round}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco${round}.log -droute_end_iter 64 -verbose 1
}

# The router can stop on a pin of an unchanged net that has lost its access
# points beside a new cell (DRT-1231). That net's wire is removed too and
# the route is run again.
# Each pass ends after 16 iterations. On the top the first pass of round 1
# fell from 16,796 violations to 3 by its 9th iteration, then held two
# violations until its 57th and stayed in its 58th for over half an hour;
# a new pass with the named nets' wires removed starts those nets afresh.
set ::eco_route_iterations 16
proc eco_detailed_route { round } {
  set block [ord::get_db_block]
  for { set attempt 1 } { $attempt <= 12 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco${round}_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_eco${round}.log \
        -droute_end_iter $::eco_route_iterations -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      if { [detailed_route_num_drvs] == 0 } {
        return
      }
      if { $attempt > 1 } {
        eco_route_everything $round
        return
      }
      eco_release_violations $round
      continue
    }
    set pins [dict create]
    foreach { match pin } [regexp -all -inline -- {Pin (\S+) does not have access point} $log] {
      dict set pins $pin 1
    }
    if { [dict size $pins] == 0 } {
      error $message
    }
    foreach pin [dict keys $pins] {
      eco_release_pin $round $pin
    }
  }
  error "ECO round $round: routing stopped on pin access 12 times"
}

# The nets whose pins changed, and those of added, resized or moved cells,
# lose their wires and go to the global router as changed; the detailed
# router then routes them and keeps every other wire.
proc eco_route { round placed nets } {
  set block [ord::get_db_block]
  set changed [eco_changed $placed]
  set destroyed 0
  set clock_nets 0
  foreach net [$block getNets] {
    if { ![eco_routed_net $net] } {
      continue
    }
    set name [$net getName]
    set dirty [expr { ![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net] }]
    if { !$dirty } {
      foreach iterm [$net getITerms] {
        if { [dict exists $changed [[$iterm getInst] getName]] } {
          set dirty 1
          break
        }
      }
    }
    if { !$dirty } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
      if { [$net getSigType] eq "CLOCK" } {
        incr clock_nets
      }
    }
  }
  utl::info FLW 962 "ECO round $round: [dict size $changed] cells added, resized or moved,\
    $destroyed wires removed ($clock_nets of clock nets)."
  global_route -end_incremental
  global_connect

  eco_detailed_route $round
  set drc_count [detailed_route_num_drvs]
  if { $drc_count > 0 } {
    utl::warn FLW 963 "ECO round $round: detailed routing ends with $drc_count violations."
  }
}

# Register clock pins over the clock slew limit
proc eco_clock_slew_misses { limit_ps } {
  set misses 0
  foreach register [all_registers -edge_triggered] {
    if { ![regexp {^(SDF|DFF)} [get_property $register ref_name]] } {
      continue
    }
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if { $pin eq {} } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew ne "INF" && $slew > $limit_ps } {
      incr misses
    }
  }
  return $misses
}

# Last round: clock leaves and setup. A reroute can lengthen a clock leaf
# (on rebuild-3, round 1 split one pclk leaf and its reroute left the last
# register on it at 154.5 ps of clock slew at TT), and round 2 repairs
# slew and capacitance only (rebuild-3 ended at -3.9 ps of setup on one
# estimator path). This round splits the leaves whose registers miss the
# clock slew limit and repairs setup, then routes what changed.
proc eco_final_round { round } {
  set placed [eco_cells]
  set nets [eco_nets]
  global_route -start_incremental
  eco_split_clock_leaves [dict get $::eco_margins clock_slew]
  repair_timing -setup -setup_margin [dict get $::eco_margins setup] -repair_tns 100
  if { [sta::worst_slack_cmd min] < 0 } {
    eco_repair_hold
  }
  eco_place $placed
  eco_route $round $placed $nets
  eco_extract 5_2_route_eco_round$round
  return [eco_figures "after round $round"]
}

# Round 4: hold. Round 3 repairs hold only below zero, and its setup
# repair and leaf buffers can leave a path under the hold margin, where
# sign-off's extraction reads a few ps less than this stage's (release
# 1.3's top, run r13-b: +4.1 ps here, -0.6 ps at sign-off on adc_valid).
proc eco_hold_round { round } {
  set placed [eco_cells]
  set nets [eco_nets]
  global_route -start_incremental
  eco_repair_hold
  eco_place $placed
  eco_route $round $placed $nets
  eco_extract 5_2_route_eco_round$round
  return [eco_figures "after round $round"]
}

proc eco_hold_round_needed { figures } {
  return [expr { [dict get $figures hold] < [dict get $::eco_margins hold] }]
}

proc eco_final_round_needed { figures } {
  set misses [eco_clock_slew_misses [dict get $::eco_margins clock_slew]]
  utl::info FLW 951 "ECO: $misses register clock pins over\
    [dict get $::eco_margins clock_slew] ps of clock slew."
  return [expr { $misses > 0 || [dict get $figures setup] < 0 }]
}

if { !$::eco_run } {
  return
}

# The hand-instantiated root and synchronizer cells stay as they are.
source [file join $::eco_dir keep_cells.tcl]
keep_cells 1

# Round 1: every class. Timing stays on the extracted parasitics, and the
# cells that repair adds start from their own pins' loads, so a repeater's
# own wire is not seen until the block is routed and extracted again.
eco_speed_late_branches [dict get $::eco_margins clock_late]
if { [info exists ::eco_lockup_clock] } {
  eco_speed_lockup_branches $::eco_lockup_clock $::eco_lockup_pattern
}
set placed [eco_cells]
set nets [eco_nets]
global_route -start_incremental
if { [info exists ::eco_gated_root] } {
  eco_balance_gated_branches $::eco_gated_root $::eco_gated_clock $::eco_gated_early_ps
}
repair_clock_nets
eco_split_clock_leaves [dict get $::eco_margins clock_slew]
repair_design -slew_margin [dict get $::eco_margins slew] \
  -cap_margin [dict get $::eco_margins capacitance]
eco_buffer_slow_nets 1
repair_timing -setup -setup_margin [dict get $::eco_margins setup] -repair_tns 100
eco_repair_hold
eco_place $placed
eco_route 1 $placed $nets
eco_extract 5_2_route_eco_round1
set after [eco_figures "after round 1"]

# Round 2: slew and capacitance only, on the extraction of round 1's route,
# where the repeaters of round 1, the clock leaf buffers and the hold
# buffers have their own wires. The first routed top had 3 slew misses
# before round 1 and 16 after it, all on nets that round 1 made. Hold is
# repaired again only where round 2's repair took it below zero.
if { [dict get $after slew] > 0 || [dict get $after capacitance] > 0 } {
  set placed [eco_cells]
  set nets [eco_nets]
  global_route -start_incremental
  repair_design -slew_margin [dict get $::eco_margins slew] \
    -cap_margin [dict get $::eco_margins capacitance]
  eco_buffer_slow_nets 2
  if { [sta::worst_slack_cmd min] < 0 } {
    eco_repair_hold
  }
  eco_place $placed
  eco_route 2 $placed $nets
  eco_extract 5_2_route_eco_round2
  set after [eco_figures "after round 2"]
}

# Round 3: clock leaves and setup, where the last reroute left a miss.
# Round 4: hold, where round 3 left a path under the margin.
if { [eco_final_round_needed $after] } {
  set after [eco_final_round 3]
  if { [eco_hold_round_needed $after] } {
    eco_hold_round 4
  }
}
