# =============================================================================
# pins.tcl : top pins by edge, grouped by phase over each lane column
# =============================================================================

source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / $dbu }]
set die_height [expr { [$die yMax] / $dbu }]
set ::pin_depth 0.5

proc bus_bits { name first count } {
  set bits {}
  for { set i $first } { $i < $first + $count } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc on_track { value offset pitch } {
  return [expr { $offset + round(($value - $offset) / $pitch) * $pitch }]
}

# -----------------------------------------------------------------------------
# Lane columns and spine
# -----------------------------------------------------------------------------
set spine_south 0
set spine_north $die_height
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "skeq_lane" } {
    continue
  }
  regexp {u_lane\\?\[(\d)\\?\]$} [$inst getName] -> phase
  set box [$inst getBBox]
  if { $phase < 4 } {
    dict set column_centre $phase [expr { ([$box xMin] + [$box xMax]) / 2 / $dbu }]
    set spine_north [expr { min($spine_north, [$box yMin] / $dbu) }]
  } else {
    set spine_south [expr { max($spine_south, [$box yMax] / $dbu) }]
  }
}
set spine_middle [expr { ($spine_south + $spine_north) / 2 }]

# -----------------------------------------------------------------------------
# North and south edges on M7
# -----------------------------------------------------------------------------
# Column c carries phases c and 7 - c. From west to east the pins run by
# slot m, and within a slot the sample of phase c comes before that of phase
# 7 - c, bit 0 first. A pin never lands on an M7 power strap, so slots over
# a strap are skipped, and the group is centred on its column.
set ::m7_offset 0.016
set ::m7_pitch 0.064
set ::m7_width 0.032
# A pin keeps the wide-metal spacing of 0.072 um from a strap.
set ::m7_clearance [expr { [dict get $::grid_straps M7 width] / 2 + 0.072 + $::m7_width / 2 }]
set ::m7_straps [grid_strap_centres M7 $die_width]

proc m7_free { x } {
  foreach strap $::m7_straps {
    if { abs($x - [lindex $strap 0]) < $::m7_clearance } {
      return 0
    }
  }
  return 1
}

proc m7_slots { centre count pitch } {
  set start [expr { $centre - ($count - 1) * $pitch / 2 }]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set slots {}
    set x [on_track $start $::m7_offset $::m7_pitch]
    while { [llength $slots] < $count } {
      if { [m7_free $x] } {
        lappend slots $x
      }
      set x [expr { $x + $pitch }]
    }
    set start [expr { $start + $centre - ([lindex $slots 0] + [lindex $slots end]) / 2 }]
  }
  return $slots
}

proc m7_single_slot { centre } {
  set x [on_track $centre $::m7_offset $::m7_pitch]
  for { set step 0 } { ![m7_free $x] } { incr step } {
    set x [expr { $x + ($step % 2 ? -1 : 1) * ($step + 1) * $::m7_pitch }]
  }
  return $x
}

proc column_order { bus width column } {
  set bits {}
  for { set slot 0 } { $slot < 8 } { incr slot } {
    foreach phase [list $column [expr { 7 - $column }]] {
      set sample [expr { 8 * $slot + $phase }]
      set bits [concat $bits [bus_bits $bus [expr { $width * $sample }] $width]]
    }
  }
  return $bits
}

set edges {
  north { bus adc_data  width 8   tracks 6  valid adc_valid }
  south { bus out_data  width 10  tracks 6  valid out_valid }
}
set ::placed {}
dict for {edge settings} $edges {
  set y [expr { $edge eq "north" ? $die_height : 0 }]
  set pitch [expr { [dict get $settings tracks] * $::m7_pitch }]
  for { set column 0 } { $column < 4 } { incr column } {
    set names [column_order [dict get $settings bus] [dict get $settings width] $column]
    set slots [m7_slots [dict get $column_centre $column] [llength $names] $pitch]
    if { [lindex $slots 0] < $::m7_width || [lindex $slots end] > $die_width - $::m7_width } {
      utl::error FLW 945 "The $edge pins of column $column run from [lindex $slots 0] to\
        [lindex $slots end] um, beyond the die."
    }
    foreach name $names x $slots {
      place_pin -pin_name $name -layer M7 -location [list $x $y] \
        -pin_size [list $::m7_width $::pin_depth] -force_to_die_boundary
      lappend ::placed $name
    }
  }
  set valid [dict get $settings valid]
  place_pin -pin_name $valid -layer M7 -location [list [m7_single_slot [expr { $die_width / 2 }]] $y] \
    -pin_size [list $::m7_width $::pin_depth] -force_to_die_boundary
  lappend ::placed $valid
}

# -----------------------------------------------------------------------------
# West edge on M4 and M6, within the spine
# -----------------------------------------------------------------------------
# Top signals cross the lane rows only on M7, so every west pin lies within
# the spine's height. Pins alternate between M4 and M6 at 0.384 um, and the
# clocks are all on M6. The rate and scan clocks sit at the spine centre
# line, 2 um from their neighbours. Both lists run outwards from the clocks.
proc scan_pairs { first last } {
  set pins {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $pins
}

set north_of_clocks [lreverse [concat \
  [scan_pairs 4 11] \
  psel penable pwrite [bus_bits paddr 0 12] [bus_bits pwdata 0 32] presetn]]
set south_of_clocks [concat \
  [bus_bits prdata 0 32] pready pslverr \
  rst_n test_mode scan_en \
  [scan_pairs 0 3] \
  [scan_pairs 12 19]]

set west_pitch 0.384
set clock_gap 2.0
set ::tracks { M4 { offset 0.012 pitch 0.048 width 0.024 } M6 { offset 0.016 pitch 0.064 width 0.032 } }

proc place_west_pin { name layer y } {
  set track [dict get $::tracks $layer]
  set y [on_track $y [dict get $track offset] [dict get $track pitch]]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] \
    -pin_size [list $::pin_depth [dict get $track width]] -force_to_die_boundary
  lappend ::placed $name
  return $y
}

place_west_pin scan_clk M6 [expr { $spine_middle + $clock_gap }]
place_west_pin clk_ra   M6 $spine_middle
place_west_pin clk_rb   M6 [expr { $spine_middle - $clock_gap }]
set pclk_y [place_west_pin pclk M6 [expr { $spine_middle + 2 * $clock_gap }]]

set index 1
foreach name $north_of_clocks {
  set layer [expr { $index % 2 ? "M4" : "M6" }]
  set northmost [place_west_pin $name $layer [expr { $pclk_y + $index * $west_pitch }]]
  incr index
}
set index 0
foreach name $south_of_clocks {
  set layer [expr { $index % 2 ? "M6" : "M4" }]
  set southmost [place_west_pin $name $layer \
    [expr { $spine_middle - 2 * $clock_gap - $index * $west_pitch }]]
  incr index
}
if { $northmost > $spine_north - 1 || $southmost < $spine_south + 1 } {
  utl::error FLW 940 "West pins span [format %.3f $southmost] to [format %.3f $northmost] um,\
    beyond the spine."
}

# -----------------------------------------------------------------------------
# Every port exactly once
# -----------------------------------------------------------------------------
set counts {}
foreach name $::placed {
  dict incr counts $name
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $counts $name] } {
    utl::error FLW 941 "Port $name has no place on any edge."
  }
  if { [dict get $counts $name] != 1 } {
    utl::error FLW 942 "Port $name is placed [dict get $counts $name] times."
  }
  dict unset counts $name
}
if { [dict size $counts] } {
  utl::error FLW 943 "Pin order names ports that are not in the netlist: [dict keys $counts]."
}
utl::info FLW 944 "Placed [llength $::placed] pins: ADC bus north, output bus south, the rest west."
