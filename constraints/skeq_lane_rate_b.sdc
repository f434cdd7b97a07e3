# =============================================================================
# skeq_lane_rate_b.sdc : rate B case analysis and port budgets
# =============================================================================

# =============================================================================
# Uncertainty
# =============================================================================

set_clock_uncertainty -setup 40 [all_clocks]

# =============================================================================
# Clock selection
# =============================================================================

# Rate B runs the mux on its clk_rb side, so the side enables are held there.
# This stops clk_ra at its gate and leaves it only on its synchronizer.
set_case_analysis 0 [matching get_pins u_root.u_gate_a/B]
set_case_analysis 1 [matching get_pins u_root.u_gate_b/B]

# The test mux passes the rate clock. Its select is held at both of its pins,
# which also stops scan_clk at the mux.
set_case_analysis 0 [matching get_pins {u_root.u_test_mux.u_select_invert/A u_root.u_test_mux.u_combine/B2}]

# test_mode and scan_en are 0 in functional use. Holding them keeps the reset
# bypass and the scan muxes out of the timing, and leaves the root gate
# enabled by lane_en alone.
set_case_analysis 0 [matching get_ports {test_mode scan_en}]

# =============================================================================
# Port budgets
# =============================================================================

port_budgets clk_rb $timed_ports
