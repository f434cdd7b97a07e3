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

source [file join [file dirname [info script]] .. common eco.tcl]
