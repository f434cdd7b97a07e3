# =============================================================================
# route.tcl : nets inside the root cells held before global route
# =============================================================================

# Repair after global route cannot buffer a net whose loads are all held
# root cells (RSZ-3006), so such nets are held as well.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set internal 1
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && ![[$load getInst] isDoNotTouch] } {
        set internal 0
      }
    }
    if { $internal && [llength [$net getBTerms]] == 0 } {
      $net setDoNotTouch 1
      incr held
    }
  }
}
utl::info FLW 990 "Held $held nets between root cells."
