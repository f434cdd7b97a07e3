# =============================================================================
# pdn_post.tcl : channel-repair straps on M7 taken out of the spine grid
# =============================================================================

# The east lanes end 0.273 um short of the core's east edge, and the spine
# grid's M5 straps and M6 stubs in that strip reach no M7 strap. pdngen joins
# each stub group to M8 by a channel-repair strap on M7 of the layer's least
# width, 32 nm, ended flush with its end cuts: the M8_M7 via rule encloses a
# cut by M7 with 0 nm, so each end cut has 0 nm beside it and 5 to 9 nm
# beyond it, against the kit's 11 nm on two opposite sides (V7.M7.EN.1).
# The stubs already reach the grid through the strip's two M5 straps, which
# run the core's full height and meet the spine's M6 straps, so the repair
# straps and the V6 and V7 cuts on them are removed. Only M7 straps of the
# grid's own width stay.

source [file join [file dirname [info script]] grid.tcl]

proc remove_m7_repair_straps { } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set strap_width [expr { round([dict get $::grid_straps M7 width] * $dbu) }]

  # Repair straps: every M7 supply wire narrower than the grid's straps
  set repairs {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7" } {
          continue
        }
        if { min([$sbox getDX], [$sbox getDY]) < $strap_width } {
          lappend repairs [list $net $sbox]
        }
      }
    }
  }

  # The vias on them: V6 and V7 arrays of the same net whose centre lies on a
  # repair strap
  set vias {}
  foreach repair $repairs {
    lassign $repair net strap
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getBlockVia]
        if { $via eq "NULL" } {
          set via [$sbox getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if { "M7" ni $layers } {
          continue
        }
        set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
        set y [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
        if { $x >= [$strap xMin] && $x <= [$strap xMax] && $y >= [$strap yMin] && $y <= [$strap yMax] } {
          dict set vias $sbox 1
        }
      }
    }
  }

  foreach sbox [dict keys $vias] {
    odb::dbSBox_destroy $sbox
  }
  foreach repair $repairs {
    odb::dbSBox_destroy [lindex $repair 1]
  }
  utl::info FLW 946 "Removed [llength $repairs] channel-repair straps on M7 and\
    [dict size $vias] via arrays on them."
}

remove_m7_repair_straps
