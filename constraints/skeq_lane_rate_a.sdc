# =============================================================================
# skeq_lane_rate_a.sdc : rate A case analysis and port budgets
# =============================================================================

# =============================================================================
# Clock selection
# =============================================================================

# Rate A runs the mux on its clk_ra side, so the side enables are held there.
# This stops clk_rb at its gate and leaves it only on its synchronizer.
set_case_analysis 1 [matching get_pins u_root.u_gate_a/B]
set_case_analysis 0 [matching get_pins u_root.u_gate_b/B]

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

port_budgets clk_ra $timed_ports
