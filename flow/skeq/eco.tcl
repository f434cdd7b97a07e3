# =============================================================================
# eco.tcl : the top's ECO stage on the routed database
# =============================================================================

# Sign-off reads slew against the 320 ps limit with no margin, so slew is
# repaired with the flow's own margin. Hold keeps 5 ps for the difference
# between this extraction and sign-off's.
set ::eco_margins [dict create slew 20 capacitance 20 setup 0 hold 5]
source [file join [file dirname [info script]] .. common eco.tcl]
