# =============================================================================
# eco.tcl : the lane's ECO stage on the routed database
# =============================================================================

# Hold keeps 10 ps in the lane, since flat timing of the hierarchy reads
# hold inside a lane a few ps worse than the lane alone.
set ::eco_margins [dict create slew 20 capacitance 20 setup 0 hold 10 clock_slew 50 clock_late 30]
source [file join [file dirname [info script]] .. common eco.tcl]
