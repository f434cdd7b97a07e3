# =============================================================================
# root.tcl : the top's clock root cells at the spine centre
# =============================================================================

# The root cells stand side by side in the row at the centre of the spine,
# where the balanced distribution to the nine roots starts, and are fixed
# there. This runs after the taps are in, so the root takes free sites.
set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]
set core [$block getCoreArea]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]

# Spine centre line, between the lane rows
set spine_south [$core yMin]
set spine_north [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "skeq_lane" } {
    set box [$inst getBBox]
    if { [$box yMin] > ([$core yMin] + [$core yMax]) / 2 } {
      set spine_north [expr { min($spine_north, [$box yMin]) }]
    } else {
      set spine_south [expr { max($spine_south, [$box yMax]) }]
    }
  }
}
set centre_y [expr { ($spine_south + $spine_north) / 2 }]

set row "NULL"
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if { [$box xMin] <= $centre_x && $centre_x < [$box xMax] &&
    [$box yMin] <= $centre_y && $centre_y < [$box yMax] } {
    set row $candidate
  }
}
if { $row == "NULL" } {
  utl::error FLW 970 "No row at the spine centre."
}
set row_box [$row getBBox]
set site_width [[$row getSite] getWidth]

# Root cells and their width
set root_cells {}
set width 0
foreach inst [$block getInsts] {
  if { [regexp {^u_root_top[./]} [$inst getName]] } {
    lappend root_cells [list [$inst getName] $inst]
    incr width [[$inst getMaster] getWidth]
  }
}
if { ![llength $root_cells] } {
  utl::error FLW 971 "No clock root cells (u_root_top) in the netlist."
}

# The registers on the test mux output (the root gate's enable, the lane
# gates' reset window and the reset synchronizer of the ungated clock) join
# the row, so that the unbuffered net from the mux stays a few sites long.
set pre_net [$block findNet rate_clk_pre]
if { $pre_net == "NULL" } {
  utl::error FLW 973 "No net rate_clk_pre at the top's root."
}
foreach iterm [$pre_net getITerms] {
  set inst [$iterm getInst]
  if { ![regexp {^u_root_top[./]} [$inst getName]] } {
    lappend root_cells [list [$inst getName] $inst]
    incr width [[$inst getMaster] getWidth]
  }
}

# First free stretch of the row from the centre eastwards, on the site grid
proc blocking_end { x1 x2 y1 y2 } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax] } {
      return [$box xMax]
    }
  }
  return 0
}

proc on_site { x origin site_width } {
  return [expr { $origin + int(ceil(double($x - $origin) / $site_width)) * $site_width }]
}

set origin [$row_box xMin]
set x [on_site [expr { round($centre_x - $width / 2.0) }] $origin $site_width]
while { [set end [blocking_end $x [expr { $x + $width }] [$row_box yMin] [$row_box yMax]]] } {
  set x [on_site $end $origin $site_width]
}

foreach entry [lsort -index 0 $root_cells] {
  set inst [lindex $entry 1]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  incr x [[$inst getMaster] getWidth]
}
utl::info FLW 972 "Fixed [llength $root_cells] root cells at\
  ([format %.2f [expr { $centre_x / $dbu }]], [format %.2f [expr { [$row_box yMin] / $dbu }]]) um."
