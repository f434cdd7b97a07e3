# =============================================================================
# clock.tcl : lane clock tree settings
# =============================================================================

# The platform estimates clock wires at its M1-like 51 ohm/um, while the tree
# routes on M4 to M6. M5 gives a truer estimate and fewer buffers.
set_wire_rc -clock -layer M5

# The tree builder stops at a dont-touch flop (ODB-0370), so the root and
# reset cells are released for the tree and held again before repair.
source [file join [file dirname [info script]] .. common keep_cells.tcl]
keep_cells 0
