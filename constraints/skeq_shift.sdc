# =============================================================================
# skeq_shift.sdc : scan shift case analysis and port budgets
# =============================================================================

# =============================================================================
# Clock selection
# =============================================================================

# The root's test mux passes scan_clk, and the pclk test mux passes the
# scan_clk of the top's root. Each select is held at both of its pins, which
# stops pclk at its mux and leaves clk_ra and clk_rb on their synchronizers.
set_case_analysis 1 [matching get_pins {u_root_top.u_test_mux.u_select_invert/A u_root_top.u_test_mux.u_combine/B2}]
set_case_analysis 1 [matching get_pins {u_pclk_mux.u_select_invert/A u_pclk_mux.u_combine/B2}]

# Each lane's own root stops clk_ra and clk_rb in shift, which its view can't
# show. Holding those clock pins leaves the lane's arcs on scan_clk, the only
# clock that meets the top's registers.
set_case_analysis 0 [matching get_pins {u_lane*/clk_ra u_lane*/clk_rb}]

# Both resets are inactive while the chains shift. Held so, they keep the
# test-mode bypass, which would take them straight to the control registers
# and through to out_valid and pready, out of shift timing.
set_case_analysis 1 [matching get_ports {rst_n presetn}]

# test_mode and scan_en stay free. Held at 1 they would hold the test enable
# of every clock gate, and OpenSTA passes no edge through an ASAP7 clock gate
# so held, which would leave the registers behind it untimed in this mode.

# test_mode is 1 throughout shift, which is what defines this mode, so no
# edge starts at it here. It is left free only for the clock gates, and its
# paths through the reset synchronizers' bypass to out_valid and pready are
# false.
set_false_path -from [get_ports test_mode] -to [get_ports {out_valid pready}]

# Rate clocks in shift
# clk_ra and clk_rb still run the select synchronizers of every root, and the
# top root's running sides reach the switch controller's pclk-side
# synchronizers as rate_ack, which scan_clk clocks in this mode. Those
# synchronizers resolve them, so the crossings are bounded for setup and cut
# for hold, as between the rate clocks and pclk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_ra clk_rb}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {clk_ra clk_rb}] -to [get_clocks scan_clk]

# =============================================================================
# Port budgets
# =============================================================================

# Every register shifts on scan_clk, the APB registers too.
port_budgets scan_clk [concat $adc_inputs $apb_inputs $test_inputs] \
                      [concat $out_outputs $apb_outputs $test_outputs] 5000.0 5000.0
