# =============================================================================
# grid.tcl : die-wide power strap geometry above M6
# =============================================================================

# Widths, pitches per net and strap centres in um from the die origin. M7
# straps sit on M7 tracks (0.016 + 0.064 k), VDD and VSS 5.12 um apart. M7
# allows no strap wider than 0.544 um and M8 and M9 none wider than 2.0 um,
# so the drop is cut by more M7 straps and by M8 and M9 at their widest.
set ::grid_straps {
  M7 { width 0.544  pitch 10.24  vdd 5.136  vss 10.256 }
  M8 { width 2.0    pitch 8.0    vdd 2.0    vss 6.0    }
  M9 { width 2.0    pitch 8.0    vdd 2.0    vss 6.0    }
}

# Strap centres of one layer from low to high across the die, as
# {centre net} pairs.
proc grid_strap_centres { layer extent } {
  set strap [dict get $::grid_straps $layer]
  set pitch [dict get $strap pitch]
  set centres {}
  foreach net {vdd vss} {
    for { set centre [dict get $strap $net] } { $centre < $extent } \
      { set centre [expr { $centre + $pitch }] } {
      lappend centres [list $centre [string toupper $net]]
    }
  }
  return [lsort -real -index 0 $centres]
}

# Offset of a layer's first VDD strap centre from the grid's lower or left
# edge, as add_pdn_stripe takes it.
proc grid_strap_offset { layer origin } {
  set strap [dict get $::grid_straps $layer]
  set pitch [dict get $strap pitch]
  set offset [expr { [dict get $strap vdd] - $origin }]
  return [format %.3f [expr { $offset - floor($offset / $pitch) * $pitch }]]
}

# Edge-to-edge spacing from a VDD strap to the VSS strap after it.
proc grid_strap_spacing { layer } {
  set strap [dict get $::grid_straps $layer]
  return [format %.3f [expr { [dict get $strap vss] - [dict get $strap vdd] - [dict get $strap width] }]]
}
