# =============================================================================
# skeq_lane_shift.sdc : scan shift case analysis and port budgets
# =============================================================================

# =============================================================================
# Clock selection
# =============================================================================

# The test mux passes scan_clk, held at both pins of its select. clk_ra and
# clk_rb then reach only their own synchronizers.
set_case_analysis 1 [matching get_pins {u_root.u_test_mux.u_select_invert/A u_root.u_test_mux.u_combine/B2}]

# test_mode and scan_en stay free. Held at 1 they would hold the test enable
# of the root gate and of every inferred clock gate, and OpenSTA passes no
# edge through an ASAP7 clock gate so held, which would leave every lane
# register untimed in this mode.

# =============================================================================
# Port budgets
# =============================================================================

port_budgets scan_clk $timed_ports
