# =============================================================================
# eco.tcl : the LIMIT ECO on release 1.0's routed top
# =============================================================================

# Runs in the top's flow environment as the variant eco1. The start is
# release 1.0's final database, copied in as 6_0_start.odb. Only the patch
# cells, the seven LIMIT flops and the nets that they touch change: every
# other cell stays locked where it is, and every other wire stays as routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

set ::eco_define_only 1
source flow/common/eco.tcl
set ::eco_margins [dict create slew 20 capacitance 20 setup 10 hold 12]

# Routing of a round. Only the changed nets get new global routes; every
# signal and clock wire is then removed and the block is routed again in
# full on the global routes. Rerouting only the changed nets left 593
# violations between new and kept wires on this patch, the same count after
# each of three passes that freed the nets the violations named (runs
# eco1-3 and eco1-4, record *LIMIT ECO on the routed top*, section 3). A pin
# without access frees its own net and the route is run again.
proc eco_detailed_route { round } {
  for { set attempt 1 } { $attempt <= 4 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco${round}_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_eco${round}.log \
        -droute_end_iter 64 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      return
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
  error "ECO round $round: routing stopped on pin access four times"
}

proc eco1_route { round placed nets } {
  set changed [eco_changed $placed]
  set changed_nets 0
  foreach net [$::block getNets] {
    if { [eco_routed_net $net] && (![dict exists $nets [$net getName]] ||
      [dict get $nets [$net getName]] ne [eco_net_pins $net]) } {
      incr changed_nets
    }
  }
  global_route -end_incremental
  global_connect
  set removed 0
  foreach net [$::block getNets] {
    if { [eco_routed_net $net] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  utl::info FLW 987 "ECO round $round: [dict size $changed] cells added, resized or moved,\
    $changed_nets nets changed, all $removed wires removed and routed again."
  eco_detailed_route $round
  set drc_count [detailed_route_num_drvs]
  if { $drc_count > 0 } {
    error "ECO round $round: detailed routing ends with $drc_count violations"
  }
}
source $::env(ECO_PATCH_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------
# Fill goes and comes back after routing. Sign-off's frozen check does not
# count filler cells.
remove_fillers
set placed [eco_cells]
set nets [eco_nets]
global_route -start_incremental
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

# Registers by the names that the RTL gives them, without the cell type
# suffix that synthesis appends
set registers [dict create]
set plain_insts [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set plain_insts $name $inst
  if { [regsub {\$_[A-Z0-9_]+_$} $name {} base] } {
    dict set registers $base $inst
  } else {
    dict set registers $name $inst
  }
}

proc register { name } {
  if { ![dict exists $::registers $name] } {
    error "ECO: no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# An input port's signal, after the buffer or delay cell that it drives.
# Sign-off wants one between every port and its logic, and hold repair
# gave paddr[2], paddr[5] and paddr[6] a delay cell as their only load.
proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm == "NULL" } {
    error "ECO: no port $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A" } {
      return [pin_net $inst Y]
    }
  }
  error "ECO: port $name has no input buffer"
}

# Clock gate above a register's clock pin, through the clock tree's buffers
proc gate_above { inst { required 1 } } {
  set net [pin_net $inst CLK]
  for { set level 0 } { $level < 32 } { incr level } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^ICG} $master] } {
      return $driver
    }
    if { ![regexp {^(BUF|INV)} $master] } {
      break
    }
    set net [pin_net $driver A]
  }
  if { $required } {
    error "ECO: no clock gate found above [$inst getName]"
  }
  return NULL
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc gate_enable { name } {
  return [pin_net [gate_above [register $name]] ENA]
}

# -----------------------------------------------------------------------------
# LIMIT flops
# -----------------------------------------------------------------------------
# Named as in the patched RTL's netlist, so that equivalence pairs them. The
# cell is the scan flop of the LANE_EN registers beside them.
set flop_master [[register u_regfile.lane_enable\[0\]] getMaster]
set limit_flops [dict create]
set synth_file [open $::env(ECO_SYNTH_NETLIST)]
set synth_text [read $synth_file]
close $synth_file
for { set p 1 } { $p < 8 } { incr p } {
  if { ![regexp "\\\\(u_regfile\\.limit\\\[$p\\\]\\\$\[A-Z0-9_\]+) " $synth_text -> name] } {
    error "ECO: no register u_regfile.limit\[$p\] in $::env(ECO_SYNTH_NETLIST)"
  }
  set inst [odb::dbInst_create $block $flop_master [string map {[ \\[ ] \\]} $name]]
  dict set limit_flops $p $inst
  dict set registers u_regfile.limit\[$p\] $inst
  set net [odb::dbNet_create $block eco1_limit_n_$p]
  [$inst findITerm QN] connect $net
}

# -----------------------------------------------------------------------------
# Patch cells
# -----------------------------------------------------------------------------
# Each port bit of the patch module and the release 1.0 signal that it
# reads, or the register pin whose next state it drives.
set sources [dict create]
set targets [dict create]
proc source_bit { port bit net } {
  dict set ::sources "$port $bit" $net
}
proc target_bit { port bit inst } {
  dict set ::targets "$port $bit" $inst
}

foreach port { test_mode rst_n presetn } {
  source_bit $port 0 [port_net $port]
}
for { set k 0 } { $k < 10 } { incr k } {
  source_bit paddr $k [port_net paddr\[[expr { $k + 2 }]\]]
}
source_bit rate_synced_n 0 [pin_net [register u_reset_rate.u_stage2] QN]
source_bit apb_synced_n 0 [pin_net [register u_reset_apb.u_stage2] QN]
source_bit switch_synced_n 0 [pin_net [register u_reset_switch.u_stage2] QN]

for { set p 1 } { $p < 8 } { incr p } {
  for { set k 0 } { $k < 10 } { incr k } {
    source_bit delay_n [expr { 10 * ($p - 1) + $k }] \
      [pin_net [register u_estimator.delay_register\[$p\]\[$k\]] QN]
  }
  source_bit greater_n [expr { $p - 1 }] [pin_net [register u_estimator.u_detector.greater\[$p\]] QN]
  source_bit less_n [expr { $p - 1 }] [pin_net [register u_estimator.u_detector.less\[$p\]] QN]
  source_bit request_data_n [expr { $p - 1 }] [pin_net [register u_apb.request_data\[$p\]] QN]
  source_bit limit_n [expr { $p - 1 }] [pin_net [dict get $limit_flops $p] QN]
  target_bit limit_d [expr { $p - 1 }] [dict get $limit_flops $p]
}
for { set k 0 } { $k < 4 } { incr k } {
  source_bit step_n $k [pin_net [register u_regfile.step\[$k\]] QN]
}
for { set k 0 } { $k < 5 } { incr k } {
  source_bit request_address_n $k [pin_net [register u_apb.request_address\[$k\]] QN]
}
source_bit adapt_n 0 [pin_net [register u_regfile.adapt] QN]
source_bit request_write_n 0 [pin_net [register u_apb.request_write] QN]
source_bit running_n 0 [pin_net [register u_switch.u_running_sync.data_out] QN]

source_bit accept 0 [gate_enable u_regfile.read_data\[0\]]
source_bit block_end 0 [gate_enable u_estimator.acc_register\[0\]\[0\]]
source_bit start 0 [gate_enable u_apb.request_write]

# Changed registers: the 1.0 next state at D, and D itself
proc changed_register { name input output bit } {
  set inst [register $name]
  source_bit $input $bit [pin_net $inst D]
  target_bit $output $bit $inst
}
for { set k 0 } { $k < 8 } { incr k } {
  changed_register u_regfile.read_data\[$k\] read_value read_data_d $k
  changed_register u_regfile.lane_enable\[$k\] lane_enable_next lane_enable_d $k
  source_bit lane_enable_n $k [pin_net [register u_regfile.lane_enable\[$k\]] QN]
}
for { set k 0 } { $k < 32 } { incr k } {
  changed_register u_apb.prdata\[$k\] prdata_next prdata_d $k
  source_bit prdata_n $k [pin_net [register u_apb.prdata\[$k\]] QN]
}
foreach name { waiting ready pslverr } {
  changed_register u_apb.$name ${name}_next ${name}_d 0
}
source_bit ready_n 0 [pin_net [register u_apb.ready] QN]
source_bit pslverr_n 0 [pin_net [register u_apb.pslverr] QN]

# Nets of the patch: port bits map to the signals above, the rest are new
set patch_nets [dict create]
set outputs {}
foreach entry $eco_patch_ports {
  lassign $entry port bit direction number
  if { $direction eq "input" } {
    if { ![dict exists $sources "$port $bit"] } {
      error "ECO: patch input $port\[$bit\] has no source"
    }
    dict set patch_nets $number [dict get $sources "$port $bit"]
  } else {
    if { ![dict exists $targets "$port $bit"] } {
      error "ECO: patch output $port\[$bit\] has no target"
    }
    lappend outputs [list $number [dict get $targets "$port $bit"]]
  }
}
if { [dict size $sources] + [llength $outputs] != [llength $eco_patch_ports] } {
  error "ECO: [dict size $sources] sources and [llength $outputs] targets for\
    [llength $eco_patch_ports] patch port bits"
}

proc patch_net { number } {
  if { ![dict exists $::patch_nets $number] } {
    dict set ::patch_nets $number [odb::dbNet_create $::block eco1_net_$number]
  }
  return [dict get $::patch_nets $number]
}

set index 0
set patch_insts {}
foreach cell $eco_patch_cells {
  lassign $cell master_name pins
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master eco1_patch_$index]
  lappend patch_insts $inst
  incr index
  foreach { pin number } $pins {
    [$inst findITerm $pin] connect [patch_net $number]
  }
}

# Each changed register's D leaves its 1.0 net, which the patch now reads
foreach output $outputs {
  lassign $output number inst
  set iterm [$inst findITerm D]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect [patch_net $number]
}
utl::info FLW 980 "ECO: [llength $patch_insts] patch cells, 7 LIMIT flops,\
  [llength $outputs] register inputs driven by the patch."

# Supplies
global_connect

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells it connects to, new ones
# included after the first pass, and detailed placement then puts it on the
# nearest free site with every start cell locked.
set new_insts [concat $patch_insts [dict values $limit_flops]]
proc neighbour_centre { inst placed_only } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour eq $inst } {
        continue
      }
      if { $placed_only && ![dict exists $::start_insts [$neighbour getName]] } {
        continue
      }
      if { [$neighbour getPlacementStatus] eq "NONE" } {
        continue
      }
      lassign [$neighbour getLocation] nx ny
      set x [expr { $x + $nx }]
      set y [expr { $y + $ny }]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { round($x / $count) }] [expr { round($y / $count) }]]
}

# Legalization moves only the new and resized cells. Should it fail with
# the start cells locked, the stage stops, since moving a start cell
# breaks the frozen placement.
proc eco1_place { placed } {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name] } {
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
    error "ECO: legalization with the start cells locked failed: $message"
  }
  check_placement -verbose
}

for { set pass 0 } { $pass < 4 } { incr pass } {
  foreach inst $new_insts {
    set centre [neighbour_centre $inst [expr { $pass == 0 }]]
    if { $centre eq {} } {
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if { [$inst getPlacementStatus] eq "NONE" } {
    error "ECO: [$inst getName] has no placed neighbour"
  }
}
eco1_place $placed

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The seven flops join the top's own chains, the shortest chain first each
# time, so that the chains stay within one flop of each other (block
# specification, section 8). A chain takes its new flops in one place,
# ahead of the flop nearest to them whose chain predecessor sits behind the
# same root gate, so that no lockup latch is needed.
set root_gate [gate_above [register u_regfile.lane_enable\[0\]]]
source $::env(ECO_CHAINS)
set chain_flops [dict create]
set chain_lengths [dict create]
foreach entry $eco_chains {
  lassign $entry chain names
  set insts {}
  foreach name $names {
    if { ![dict exists $plain_insts $name] } {
      error "ECO: chain $chain holds $name, which the start database lacks"
    }
    lappend insts [dict get $plain_insts $name]
  }
  dict set chain_flops $chain $insts
  dict set chain_lengths $chain [llength $insts]
}

set chain_new [dict create]
dict for { p inst } $limit_flops {
  set shortest {}
  dict for { chain length } $chain_lengths {
    if { $shortest eq {} || $length < [dict get $chain_lengths $shortest] } {
      set shortest $chain
    }
  }
  dict lappend chain_new $shortest $inst
  dict incr chain_lengths $shortest
}

set scan_enable [pin_net [register u_regfile.lane_enable\[0\]] SE]
set chain_next {}
dict for { chain insts } $chain_new {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr { $x + $ix / double([llength $insts]) }]
    set y [expr { $y + $iy / double([llength $insts]) }]
  }
  set flops [dict get $chain_flops $chain]
  set best {}
  set best_distance 0
  for { set k 1 } { $k < [llength $flops] } { incr k } {
    set flop [lindex $flops $k]
    if { [gate_above $flop 0] ne $root_gate || [gate_above [lindex $flops [expr { $k - 1 }]] 0] ne $root_gate } {
      continue
    }
    lassign [$flop getLocation] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best eq {} || $distance < $best_distance } {
      set best $flop
      set best_distance $distance
    }
  }
  if { $best eq {} } {
    error "ECO: chain $chain has no two successive flops behind [$root_gate getName]"
  }
  set previous [pin_net $best SI]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [pin_net $inst QN]
  }
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect $previous
  lappend chain_next $best
  set names {}
  foreach inst $insts {
    lappend names [$inst getName]
  }
  utl::info FLW 981 "ECO scan: chain $chain takes [join $names {, }] ahead of [$best getName]\
    ([format %.1f [ord::dbu_to_microns [expr { round($best_distance) }]]] um), now [dict get $chain_lengths $chain] flops."
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
# Each flop takes the leaf net of the nearest register behind the same
# clock gate as the LANE_EN flops (the top root's gate), at most two new
# flops a leaf, so that no leaf's load and slew move by more than a register
# or two.
set leaf_gates [dict create]
set leaves {}
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFFH)} [[$inst getMaster] getName]] || [lsearch -exact $new_insts $inst] >= 0 } {
    continue
  }
  set iterm [$inst findITerm CLK]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    continue
  }
  set net [$iterm getNet]
  set net_name [$net getName]
  if { ![dict exists $leaf_gates $net_name] } {
    set driver [net_driver $net]
    dict set leaf_gates $net_name [expr { $driver != "NULL" &&
      [regexp {^BUF} [[$driver getMaster] getName]] && [gate_above $inst 0] eq $root_gate }]
  }
  if { [dict get $leaf_gates $net_name] } {
    lappend leaves [list $inst $net]
  }
}
if { [llength $leaves] == 0 } {
  error "ECO: no register behind [$root_gate getName] on a buffered leaf"
}

set leaf_use [dict create]
set clock_leaves {}
dict for { p inst } $limit_flops {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf register net
    if { [dict exists $leaf_use [$net getName]] && [dict get $leaf_use [$net getName]] >= 2 } {
      continue
    }
    lassign [$register getLocation] rx ry
    set distance [expr { abs($rx - $x) + abs($ry - $y) }]
    if { $best eq {} || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best register net
  [$inst findITerm CLK] connect $net
  dict incr leaf_use [$net getName]
  lappend clock_leaves "[$inst getName] -> [$net getName] ([format %.1f [ord::dbu_to_microns $best_distance]] um)"
}
foreach line $clock_leaves {
  utl::info FLW 982 "ECO clock: $line"
}

# -----------------------------------------------------------------------------
# Timing of the changed endpoints
# -----------------------------------------------------------------------------
# The endpoints that the ECO made or changed: the LIMIT flops' D and SI, the
# changed registers' D and the scan input after the new flops.
set endpoints {}
foreach inst [dict values $limit_flops] {
  lappend endpoints [$inst findITerm D] [$inst findITerm SI]
}
foreach output $outputs {
  lappend endpoints [[lindex $output 1] findITerm D]
}
foreach inst $chain_next {
  lappend endpoints [$inst findITerm SI]
}

# The registers on the leaf nets that took new flops, whose clock arrives a
# little later now
foreach net_name [dict keys $leaf_use] {
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      foreach pin { D SI } {
        if { [$inst findITerm $pin] != "NULL" } {
          lappend endpoints [$inst findITerm $pin]
        }
      }
    }
  }
}
set endpoints [lsort -unique $endpoints]

proc endpoint_slacks { } {
  set worst_setup 1e9
  set worst_hold 1e9
  set misses {}
  foreach iterm $::endpoints {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if { $setup ne "INF" && $setup < $worst_setup } {
      set worst_setup $setup
    }
    if { $hold ne "INF" && $hold < $worst_hold } {
      set worst_hold $hold
    }
    if { $hold ne "INF" && $hold < [dict get $::eco_margins hold] } {
      lappend misses [list $iterm $hold]
    }
  }
  return [list $worst_setup $worst_hold $misses]
}

# Slew and capacitance of the nets that touch a new cell. Every other net
# is held, so that repair leaves release 1.0's nets alone. The patch drives
# some selects with one gate (the APB word-6 select reaches 35 muxes).
#
# Start cells keep their size and place. Repair may upsize the start cell
# that drives a changed net, and a larger cell is legalized elsewhere (a STEP
# flop and a delay register moved 0.3 to 0.8 um in rebuild-5). Such a cell
# gets its release 1.0 master back, and the new loads on its outputs move
# behind a buffer of their own, so that it drives its release 1.0 loads and
# one buffer input; its nets are then held and repair runs again on the
# rest. Holding the start cells in repair itself stopped it on RSZ-3006,
# since it could then not buffer a net with start cells among its loads.
set ::eco_split_cell BUFx2_ASAP7_75t_L
set ::split_buffers 0
proc restore_start_sizes { } {
  set restored {}
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::placed $name] } {
      continue
    }
    set master [lindex [dict get $::placed $name] 1]
    if { [[$inst getMaster] getName] eq $master } {
      continue
    }
    utl::info FLW 989 "ECO: repair resized start cell $name to\
      [[$inst getMaster] getName]; it keeps $master."
    if { ![$inst swapMaster [[ord::get_db] findMaster $master]] } {
      error "ECO: $name cannot take $master again"
    }
    lappend restored $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net == "NULL" } {
        continue
      }
      set loads {}
      set first_load {}
      set x 0
      set y 0
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if { [$load isInputSignal] && ![dict exists $::start_insts [$load_inst getName]] } {
          lappend loads [sta::find_pin "[$load_inst getName]/[[$load getMTerm] getName]"]
          if { $first_load eq {} } {
            set first_load $load
          }
          lassign [$load_inst getLocation] lx ly
          set x [expr { $x + $lx }]
          set y [expr { $y + $ly }]
        }
      }
      if { [llength $loads] > 0 } {
        incr ::split_buffers
        set buffer_name eco1_split_$::split_buffers
        insert_buffer -buffer_cell $::eco_split_cell -load_pins $loads \
          -buffer_name $buffer_name -net_name eco1_split_net_$::split_buffers
        # insert_buffer makes the name unique with a number of its own, so
        # the buffer is found as the driver of the loads' new net.
        set buffer {}
        set load_net [$first_load getNet]
        if { $load_net ne "NULL" && $load_net ne $net } {
          foreach driver [$load_net getITerms] {
            if { [$driver isOutputSignal] } {
              set buffer [$driver getInst]
            }
          }
        }
        if { $buffer eq {} || [[$buffer getMaster] getName] ne $::eco_split_cell } {
          error "ECO: the buffer ahead of the new loads of [$net getName] was not made"
        }
        set count [llength $loads]
        $buffer setLocation [expr { round($x / double($count)) }] [expr { round($y / double($count)) }]
        $buffer setPlacementStatus PLACED
        utl::info FLW 990 "ECO: $count new loads of [$net getName] behind [$buffer getName]."
      }
      lappend held $net
    }
  }
  return [list $restored $held]
}

proc repair_changed_nets { slew_margin } {
  set kept {}
  for { set pass 0 } { 1 } { incr pass } {
    set held {}
    foreach net [$::block getNets] {
      if { [$net isDoNotTouch] || [$net isSpecial] } {
        continue
      }
      set changed 0
      foreach iterm [$net getITerms] {
        if { ![dict exists $::start_insts [[$iterm getInst] getName]] } {
          set changed 1
          break
        }
      }
      if { !$changed || [lsearch -exact $kept $net] >= 0 } {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    repair_design -slew_margin $slew_margin -cap_margin [dict get $::eco_margins capacitance]
    foreach net $held {
      $net setDoNotTouch 0
    }
    lassign [restore_start_sizes] restored nets
    if { [llength $restored] == 0 } {
      break
    }
    if { $pass == 2 } {
      error "ECO: repair still resizes start cells after three passes"
    }
    lappend kept {*}$nets
  }
}

# Placement parasitics read the routed top's slews low (a step register's
# output read 374 ps routed), so this first repair keeps twice the margin.
estimate_parasitics -placement
repair_changed_nets [expr { 2 * [dict get $::eco_margins slew] }]
eco1_place $placed
estimate_parasitics -placement
lassign [endpoint_slacks] worst_setup worst_hold misses
utl::info FLW 983 "ECO endpoints, placement parasitics: [llength $endpoints] pins,\
  worst setup [format %.1f $worst_setup] ps, worst hold [format %.1f $worst_hold] ps,\
  [llength $misses] under the hold margin."

# Hold: a delay cell ahead of each endpoint under the margin, one at a time
# while placement parasitics are read, until every endpoint clears it
set ::eco_hold_cell HB1xp67_ASAP7_75t_L
set ::hold_cells 0
proc repair_endpoint_hold { misses passes } {
  unset_dont_use [get_lib_cells */$::eco_hold_cell]
  for { set pass 0 } { $pass < $passes && [llength $misses] > 0 } { incr pass } {
    foreach miss $misses {
      lassign $miss iterm hold
      incr ::hold_cells
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      insert_buffer -buffer_cell $::eco_hold_cell -load_pins $pin \
        -buffer_name eco1_hold_$::hold_cells -net_name eco1_hold_net_$::hold_cells
    }
    if { $passes > 1 } {
      eco1_place $::placed
      estimate_parasitics -placement
      lassign [endpoint_slacks] worst_setup worst_hold misses
    }
  }
  set_dont_use [get_lib_cells */$::eco_hold_cell]
}

repair_endpoint_hold $misses 6
lassign [endpoint_slacks] worst_setup worst_hold misses
utl::info FLW 984 "ECO endpoints after $::hold_cells delay cells: worst setup\
  [format %.1f $worst_setup] ps, worst hold [format %.1f $worst_hold] ps,\
  [llength $misses] under the hold margin."

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Only the nets whose pins changed, or that touch a new cell, lose their
# wires and are routed again.
eco1_route 1 $placed $nets
eco_extract 6_eco1_route
set figures [eco_figures "after the ECO route"]
lassign [endpoint_slacks] worst_setup worst_hold misses
utl::info FLW 985 "ECO endpoints, extracted: worst setup [format %.1f $worst_setup] ps,\
  worst hold [format %.1f $worst_hold] ps, [llength $misses] under the hold margin."

# A second round, should a routed changed net miss slew or capacitance or
# an endpoint miss hold. An endpoint that holds but stays under the margin
# is reported only, since the round reroutes the whole top (30 minutes). A
# miss left after the round stops the stage.
set hold_misses {}
foreach miss $misses {
  if { [lindex $miss 1] < 0 } {
    lappend hold_misses $miss
  }
}
foreach miss $misses {
  lassign $miss iterm hold
  utl::warn FLW 988 "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] holds by\
    [format %.1f $hold] ps, under the [dict get $::eco_margins hold] ps margin."
}
if { [dict get $figures slew] > 0 || [dict get $figures capacitance] > 0 || [llength $hold_misses] > 0 } {
  set round_placed [eco_cells]
  set round_nets [eco_nets]
  global_route -start_incremental
  estimate_parasitics -placement
  repair_changed_nets [dict get $::eco_margins slew]
  repair_endpoint_hold $hold_misses 1
  eco1_place $round_placed
  eco1_route 2 $round_placed $round_nets
  eco_extract 6_eco1_route2
  set figures [eco_figures "after the second ECO route"]
  lassign [endpoint_slacks] worst_setup worst_hold misses
  utl::info FLW 985 "ECO endpoints, extracted: worst setup [format %.1f $worst_setup] ps,\
    worst hold [format %.1f $worst_hold] ps, [llength $misses] under the hold margin."
}
if { $worst_hold < 0 || $worst_setup < 0 } {
  error "ECO: an endpoint misses timing after the last round"
}

# -----------------------------------------------------------------------------
# Fill and the database
# -----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $start_insts [$inst getName]] && [lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] < 0 } {
    incr added
  }
}
utl::info FLW 986 "ECO: $added cells added."
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
