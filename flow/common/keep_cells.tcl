# =============================================================================
# keep_cells.tcl : hold hand-instantiated cells out of repair
# =============================================================================

# KEEP_CELLS names the clock root and synchronizer cells that the RTL
# instantiates by hand. Repair must neither resize nor clone them.
# A signal net whose driver and loads are all held cells (a synchronizer's
# stage to stage net) is held with them, because repair cannot put a buffer
# between two held cells and stops with RSZ-3009 when hold asks for one.
proc keep_cells { state } {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(KEEP_CELLS) {
      if { [string match $pattern [$inst getName]] } {
        $inst setDoNotTouch $state
        incr count
        break
      }
    }
  }

  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] < 2 } {
      continue
    }
    set internal 1
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set held 0
      foreach pattern $::env(KEEP_CELLS) {
        if { [string match $pattern [$inst getName]] } {
          set held 1
          break
        }
      }
      if { !$held } {
        set internal 0
        break
      }
    }
    if { $internal } {
      $net setDoNotTouch $state
    }
  }
  return $count
}
