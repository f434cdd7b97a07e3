# =============================================================================
# eco.tcl : the top's ECO stage on the routed database
# =============================================================================

# Sign-off reads slew against the 320 ps limit with no margin, so slew is
# repaired with the flow's own margin. Hold keeps 12 ps for the difference
# between this session and sign-off: on the first routed order-2 top this
# session read +1.1 ps after repair where sign-off read -2.9 ps at FF.
# Setup keeps 10 ps, since flat timing of the same top read a feed path into
# a lane at -2.7 ps where sign-off with the lane views passed.
# Clock pins are held to 50 ps at the slow corner, since sign-off read a
# pclk register at 97.8 ps at the typical corner where this session read
# 101.5 ps at the slow one, against a 60 ps limit at the typical corner.
set ::eco_margins [dict create slew 20 capacitance 20 setup 10 hold 12 clock_slew 50 clock_late 30]

# Gated branches of the top's root tree are balanced again on the routed
# database. On rebuild-2's detailed route nine of the twelve gated groups
# sat 22 to 58 ps before the free registers' mean at the slow corner and
# 35 to 61 ps at the fast one (flow constraints, clk_ra); buffers after
# each gate brought all nine to within 17 ps of the mean at the slow
# corner and 22 ps at the fast one (record Top closure on the frozen RTL,
# section 15).
set ::eco_gated_root u_root_top.u_gate.u_icg
set ::eco_gated_clock clk_ra
set ::eco_gated_early_ps 15
set ::eco_branch_delay_cell BUFx4_ASAP7_75t_L

# The scan chains' lockup latches open at scan_clk's fall, which on the
# pclk leg comes about 30 ps after the rise (common ECO file).
set ::eco_lockup_clock scan_clk
set ::eco_lockup_pattern scan_lockup_*

# Supply straps
# An M7 strap that ends inside an M8 strap leaves its last V7 cut short of
# the 11 nm end enclosure (V7.M7.EN.1). The grid's M7 straps run the die's
# full height and pdn_post.tcl removes pdngen's shorter repair straps, so
# no such end is expected; any that is found is carried across the M8
# strap before the block is routed again, and the count is logged.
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

source [file join [file dirname [info script]] .. common eco.tcl]
