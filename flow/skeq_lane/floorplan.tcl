# =============================================================================
# floorplan.tcl : lane ports on the south edge and root placement
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bus_bits { name first count } {
  set bits {}
  for { set i $first } { $i < $first + $count } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# -----------------------------------------------------------------------------
# Port order, west to east
# -----------------------------------------------------------------------------
# Each output slot m has its window and its output sample side by side,
# under Farrow unit m. The window holds one byte a tap, so its width follows
# the Farrow order. The shared inputs, the clock root's ports and scan sit
# between slots 3 and 4, with the clocks at the centre of the edge.
set window_bits [expr { [llength [get_ports in_data*]] / 8 }]
set slot_ports {}
for { set slot 0 } { $slot < 8 } { incr slot } {
  lappend slot_ports [concat [bus_bits in_data [expr { $window_bits * $slot }] $window_bits] \
    [bus_bits out_data [expr { 10 * $slot }] 10]]
}

set centre_ports [concat \
  [bus_bits delay 0 10] in_valid rst_n rate_sel lane_en \
  clk_ra scan_clk clk_rb \
  test_mode scan_en [bus_bits rate_ack 0 2] out_valid \
  [bus_bits scan_in 0 2] [bus_bits scan_out 0 2]]

set order [concat {*}[lrange $slot_ports 0 3] $centre_ports {*}[lrange $slot_ports 4 7]]

# Every port of the netlist is placed exactly once.
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] 0
}
foreach name $order {
  if { ![dict exists $ports $name] } {
    utl::error FLW 920 "Port $name of the pin order is not in the netlist."
  }
  dict incr ports $name
}
dict for {name count} $ports {
  if { $count != 1 } {
    utl::error FLW 921 "Port $name is placed $count times."
  }
}

# -----------------------------------------------------------------------------
# Pins on M5 tracks along the south edge
# -----------------------------------------------------------------------------
# The pins reach 0.5 um into the 1.08 um core margin, so they stay clear of
# the M5 straps, which end at the core.
set layer M5
set track_offset 0.012
set track_pitch 0.048
set pin_depth 0.5

set west [expr { [$core xMin] / double($dbu) + 0.5 }]
set east [expr { [$core xMax] / double($dbu) - 0.5 }]
set pitch [expr { ($east - $west) / ([llength $order] - 1) }]
if { $pitch < 2 * $track_pitch } {
  utl::error FLW 922 "The south edge holds [llength $order] pins only [format %.3f $pitch] um apart."
}

set index 0
foreach name $order {
  set track [expr { round(($west + $index * $pitch - $track_offset) / $track_pitch) }]
  set x [expr { $track_offset + $track * $track_pitch }]
  place_pin -pin_name $name -layer $layer -location [list $x 0] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
  incr index
}
utl::info FLW 923 "Placed [llength $order] pins on $layer, [format %.3f $pitch] um apart."

# -----------------------------------------------------------------------------
# Clock root at the middle of the port edge
# -----------------------------------------------------------------------------
# The root cells are fenced into a small box above the clock pins, so the
# insertion delay from the pins to the root gate stays short. The reset
# synchronizer's two stages join them, so that both hang on one leaf of the
# tree, since repair may not put a hold buffer between them. Repair leaves
# all these cells as instantiated, so every root is built from the same
# cells.
source [file join [file dirname [info script]] .. common keep_cells.tcl]

# global_connect passes over dont-touch cells, so every cell's supply pins
# are joined here, before the root and reset cells are held.
proc supply_net { name type } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  return $net
}
set supplies [dict create POWER [supply_net VDD POWER] GROUND [supply_net VSS GROUND]]

set root_cells {}
set root_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { [dict exists $supplies $type] } {
      $iterm connect [dict get $supplies $type]
    }
  }
  if { [string match u_root.* $name] || [string match u_reset.* $name] } {
    lappend root_cells $inst
    set master [$inst getMaster]
    set root_area [expr { $root_area + [$master getWidth] * [$master getHeight] }]
  }
}

keep_cells 1

if { ![llength $root_cells] } {
  utl::error FLW 925 "No clock root cells (u_root.*) in the netlist."
}

# The fence spans four rows and whole sites, with three times the cells' area.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set fence_height [expr { 4 * [$site getHeight] }]
set fence_sites [expr { int(ceil(3.0 * $root_area / $fence_height / $site_width)) }]
set fence_width [expr { $fence_sites * $site_width }]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set fence_x1 [expr { [$core xMin] + ($centre_x - [$core xMin] - $fence_width / 2) / $site_width * $site_width }]
set fence_x2 [expr { $fence_x1 + $fence_width }]
set fence_y1 [$core yMin]
set fence_y2 [expr { [$core yMin] + $fence_height }]

set region [odb::dbRegion_create $block clock_root]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_x1 $fence_y1 $fence_x2 $fence_y2
set group [odb::dbGroup_create $region clock_root]
foreach inst $root_cells {
  $group addInst $inst
}
utl::info FLW 924 "Fenced [llength $root_cells] root cells into\
  [format %.2f [expr { $fence_width / double($dbu) }]] x\
  [format %.2f [expr { $fence_height / double($dbu) }]] um at the centre of the port edge."
