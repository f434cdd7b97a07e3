# =============================================================================
# keep_cells.tcl : hold hand-instantiated cells out of repair
# =============================================================================

# KEEP_CELLS names the clock root and synchronizer cells that the RTL
# instantiates by hand. Repair must neither resize nor clone them.
proc keep_cells { state } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(KEEP_CELLS) {
      if { [string match $pattern [$inst getName]] } {
        $inst setDoNotTouch $state
        incr count
        break
      }
    }
  }
  return $count
}
