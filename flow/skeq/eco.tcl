# =============================================================================
# eco.tcl : the top's ECO stage on the routed database
# =============================================================================

# Sign-off reads slew against the 320 ps limit with no margin, so slew is
# repaired with the flow's own margin. Hold keeps 12 ps for the difference
# between this session and sign-off: on the first routed order-2 top this
# session read +1.1 ps after repair where sign-off read -2.9 ps at FF.
# Setup keeps 10 ps, since flat timing of the same top read a feed path into
# a lane at -2.7 ps where sign-off with the lane views passed.
set ::eco_margins [dict create slew 20 capacitance 20 setup 10 hold 12]
source [file join [file dirname [info script]] .. common eco.tcl]
