# =============================================================================
# clock.tcl : top clock tree settings and SRAM clock pins
# =============================================================================

# Clock wires are estimated on M5, where the tree routes, and not on the
# platform's M1-like default.
set_wire_rc -clock -layer M5

# The tree builder stops at a dont-touch flop, so the root and reset cells
# are released for the tree and held again before repair.
source [file join [file dirname [info script]] .. common keep_cells.tcl]
keep_cells 0

# SRAM clock pins
# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them well ahead of the registers that write and read them. Their clock
# pins leave the root's net here and join the register tree after it is
# built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 980 "SRAM [$inst getName] has no clock net."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
if { [llength $::sram_clock_pins] != 8 } {
  utl::error FLW 981 "Found [llength $::sram_clock_pins] SRAM clock pins, not eight."
}
utl::info FLW 982 "Took [llength $::sram_clock_pins] SRAM clock pins off the root net."
