# =============================================================================
# m7_strap_ends.tcl : M7 strap ends carried across their M8 strap
# =============================================================================
# Not part of the build or of CI. This step ran at the head of the top's ECO
# stage (flow/skeq/eco.tcl) up to commit b613ecd.
#
# An M7 strap that ends inside an M8 strap leaves its last V7 cut short of the
# 11 nm end enclosure (V7.M7.EN.1). The step carries each such end across the
# M8 strap, in an OpenROAD session that holds the routed top, and logs the
# count. The top's grid has no such end: its M7 straps run the die's full
# height and flow/skeq/pdn_post.tcl removes pdngen's channel-repair straps.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M8" } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M7" } {
        lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set extensions {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M7" } {
        continue
      }
      foreach strap $straps {
        lassign $strap west south east north
        if { [$box xMin] < $west || [$box xMax] > $east } {
          continue
        }
        set ends {}
        if { [$box yMax] > $south && [$box yMax] < $north } {
          lappend ends [list [$box yMax] $north]
        }
        if { [$box yMin] > $south && [$box yMin] < $north } {
          lappend ends [list $south [$box yMin]]
        }
        foreach end $ends {
          lassign $end bottom top
          set covered 0
          foreach column $columns {
            lassign $column x1 y1 x2 y2
            if { $x1 == [$box xMin] && $x2 == [$box xMax] && $y1 <= $bottom && $y2 >= $top } {
              set covered 1
            }
          }
          if { !$covered } {
            lappend extensions [list $swire [$box getTechLayer] [$box xMin] $bottom [$box xMax] $top]
          }
        }
      }
    }
  }
  foreach extension $extensions {
    lassign $extension swire layer x1 y1 x2 y2
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
  }
  utl::info FLW 971 "$net_name: [llength $extensions] M7 strap ends carried across their M8 strap."
}

