# =============================================================================
# floorplan.tcl : lane and SRAM placement, spine rows and pins
# =============================================================================

set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]
set core [$block getCoreArea]
set core_west [expr { [$core xMin] / $dbu }]
set core_south [expr { [$core yMin] / $dbu }]
set core_east [expr { [$core xMax] / $dbu }]
set core_north [expr { [$core yMax] / $dbu }]

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

# The location is the lower left corner of the placed outline, in um.
proc place_fixed { inst x y orient } {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Macros by phase
# -----------------------------------------------------------------------------
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq "skeq_lane" } {
    if { ![regexp {u_lane\\?\[(\d)\\?\]$} $name -> phase] } {
      utl::error FLW 930 "Lane $name has no phase index."
    }
    dict set lanes $phase $inst
  } elseif { $master eq "fakeram_256x64" } {
    if { ![regexp {sram\\?\[(\d)\\?\]} $name -> phase] } {
      utl::error FLW 931 "SRAM $name has no phase index."
    }
    dict set srams $phase $inst
  }
}
if { [dict size $lanes] != 8 || [dict size $srams] != 8 } {
  utl::error FLW 932 "Found [dict size $lanes] lanes and [dict size $srams] SRAMs, not eight of each."
}

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# Lanes 0 to 3 fill the upper row from west to east and lanes 7 to 4 the
# lower row, so lanes c and 7 - c share column c. The lower row is mirrored
# about the x axis, so that every lane's port edge faces the spine. The
# column pitch is a whole number of M5 tracks, so the lane pins stay on the
# top's tracks, and the channel never exceeds TOP_CHANNEL.
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr { [$lane_master getWidth] / $dbu }]
set lane_height [expr { [$lane_master getHeight] / $dbu }]
set m5_pitch 0.048
set column_pitch [expr { floor(($lane_width + $::env(TOP_CHANNEL)) / $m5_pitch + 1e-6) * $m5_pitch }]
if { $core_west + 3 * $column_pitch + $lane_width > $core_east + 1e-6 } {
  utl::error FLW 933 "Four lanes of [format %.3f $lane_width] um do not fit the core width."
}

set upper_y [expr { $core_north - $lane_height }]
set lower_y $core_south
dict for {phase inst} $lanes {
  set column [expr { $phase < 4 ? $phase : 7 - $phase }]
  set x [expr { $core_west + $column * $column_pitch }]
  if { $phase < 4 } {
    place_fixed $inst $x $upper_y R0
  } else {
    place_fixed $inst $x $lower_y MX
  }
}

# Column centre lines and the spine between the rows, from the placed lanes
set spine_south $core_south
set spine_north $core_north
for { set column 0 } { $column < 4 } { incr column } {
  set upper [[dict get $lanes $column] getBBox]
  set lower [[dict get $lanes [expr { 7 - $column }]] getBBox]
  dict set column_centre $column [expr { ([$upper xMin] + [$upper xMax]) / 2 / $dbu }]
  set spine_south [expr { max($spine_south, [$lower yMax] / $dbu) }]
  set spine_north [expr { min($spine_north, [$upper yMin] / $dbu) }]
}
set spine_middle [expr { ($spine_south + $spine_north) / 2 }]
utl::info FLW 934 "Lanes [format %.3f $lane_width] x [format %.3f $lane_height] um,\
  channels [format %.3f [expr { $column_pitch - $lane_width }]] um,\
  spine [format %.3f $spine_south] to [format %.3f $spine_north] um."

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# SRAMs c and 7 - c stand either side of column c's centre line with their
# pin edges facing a 12 um channel on that line, which holds the pair's
# capture and read logic and the hold buffers of the SRAM inputs. The pins
# are on the master's west edge, so the west SRAM is mirrored.
set sram_channel 12.0
set sram_master [[dict get $srams 0] getMaster]
set sram_width [expr { [$sram_master getWidth] / $dbu }]
set sram_height [expr { [$sram_master getHeight] / $dbu }]
set sram_y [snap [expr { $spine_middle - $sram_height / 2 }] $m5_pitch]
if { $sram_y < $spine_south + 1 || $sram_y + $sram_height > $spine_north - 1 } {
  utl::error FLW 935 "The SRAMs do not fit the spine height."
}

dict for {phase inst} $srams {
  set column [expr { $phase < 4 ? $phase : 7 - $phase }]
  set centre [dict get $column_centre $column]
  if { $phase < 4 } {
    set x [snap [expr { $centre - $sram_channel / 2 - $sram_width }] $m5_pitch]
    place_fixed $inst $x $sram_y MY
  } else {
    set x [snap [expr { $centre + $sram_channel / 2 }] $m5_pitch]
    place_fixed $inst $x $sram_y R0
  }
}

# -----------------------------------------------------------------------------
# Rows in the spine only
# -----------------------------------------------------------------------------
# Channels between lanes hold no top cells, and top cells keep 1 um from
# every lane outline, so only rows inside that band stay.
set keep_south [expr { round(($spine_south + 1) * $dbu) }]
set keep_north [expr { round(($spine_north - 1) * $dbu) }]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $keep_south || [$box yMax] > $keep_north } {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 936 "Removed $removed rows outside the spine, [llength [$block getRows]] remain."

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]
