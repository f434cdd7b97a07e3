# =============================================================================
# skeq_rate_a.sdc : rate A case analysis and port budgets
# =============================================================================

# =============================================================================
# Clock selection
# =============================================================================

# Rate A runs the top's rate mux on its clk_ra side, so the side enables are
# held there. This stops clk_rb at its gate and leaves it only on its
# synchronizer.
set_case_analysis 1 [matching get_pins u_root_top.u_gate_a/B]
set_case_analysis 0 [matching get_pins u_root_top.u_gate_b/B]

# The root's test mux passes the rate clock and the pclk test mux passes pclk.
# Each select is held at both of its pins.
set_case_analysis 0 [matching get_pins {u_root_top.u_test_mux.u_select_invert/A u_root_top.u_test_mux.u_combine/B2}]
set_case_analysis 0 [matching get_pins {u_pclk_mux.u_select_invert/A u_pclk_mux.u_combine/B2}]

# Each lane's own root stops clk_rb and scan_clk in rate A, which its view
# can't show. Holding those clock pins leaves the lane's arcs on clk_ra, the
# only clock that meets the top's registers. The lane's own sign-off times
# its synchronizer crossings on clk_rb.
set_case_analysis 0 [matching get_pins {u_lane*/clk_rb u_lane*/scan_clk}]

# test_mode and scan_en are 0 in functional use. Holding them keeps the reset
# bypasses and the scan muxes out of the timing, and leaves the clock gates
# to their functional enables.
set_case_analysis 0 [matching get_ports {test_mode scan_en}]

# =============================================================================
# Port budgets
# =============================================================================

port_budgets clk_ra $adc_inputs  $out_outputs  450.0  400.0
port_budgets pclk   $apb_inputs  $apb_outputs  5000.0 5000.0
port_budgets clk_ra $test_inputs $test_outputs 500.0  500.0

# Scan ports outside shift
# scan_en is 0 by case analysis here, so no scan flop selects its SI input
# and nothing that scan_in drives is observed, and scan_out is defined only
# while test_mode is 1, so nothing reads it. Both keep their budgets, which
# shift times on scan_clk. Each lane chain passes the top between a port and
# a lane pin, and both levels take half the period at the lane edge, which
# leaves no time for the top's wire. The paths are therefore only bounded,
# by two rate-A periods, which also bounds those that cross to or from a
# pclk flop at the end of a chain. The chains exist only once the flow has
# stitched them.
if {[llength [get_pins -quiet */SI]]} {
  set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*]
  set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out*]
}
