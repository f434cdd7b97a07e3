# =============================================================================
# skeq.sdc : top clocks, port budgets and crossings
# =============================================================================

# Units are the ASAP7 Liberty units, ps and fF. Read alone, this is the flow's
# SDC. A sign-off mode sets SIGNOFF_MODE to its name, reads this file first
# and then its own, which adds the case analysis and the port budgets.
source /opt/signoff/sdc.tcl

set sdc_mode [expr {[info exists ::SIGNOFF_MODE] ? $::SIGNOFF_MODE : "flow"}]

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk_ra   -period 1000.0  [get_ports clk_ra]
create_clock -name clk_rb   -period 1333.34 [get_ports clk_rb]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
create_clock -name pclk     -period 10000.0 [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -setup 40 [get_clocks clk_rb]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM model has a typical view only, so its delays carry twice the
# derate of the characterized cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Flow: every clock free behind the muxes
# -----------------------------------------------------------------------------

if {$sdc_mode eq "flow"} {
  # The flow sets no case analysis, so clk_ra, clk_rb and scan_clk all pass
  # the top's root to its registers and reach every lane, while only one of
  # them ever runs there. Sign-off modes pick the clock by case analysis.
  set_clock_groups -logically_exclusive \
    -group [get_clocks clk_ra] -group [get_clocks clk_rb] -group [get_clocks scan_clk]

  # pclk and scan_clk meet only behind the pclk test mux.
  set_clock_groups -logically_exclusive -group [get_clocks pclk] -group [get_clocks scan_clk]

  # The pclk test mux takes its scan_clk leg from the top's root, which also
  # carries the rate clocks. Only scan_clk ever passes that leg, so the rate
  # clocks are stopped there to keep the APB logic off the rate period.
  set_sense -type clock -stop_propagation -clocks [get_clocks {clk_ra clk_rb}] \
    [get_pins u_pclk_mux.u_combine/B1]
}

# =============================================================================
# Port environment
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

set adc_inputs   {adc_data* adc_valid}
set out_outputs  {out_data* out_valid}
set apb_inputs   {psel penable pwrite paddr* pwdata*}
set apb_outputs  {prdata* pready pslverr}
set test_inputs  {test_mode scan_en scan_in*}
set test_outputs {scan_out*}

# Delays outside the ports, counted from the mean clock arrival at the
# registers of the clock
proc port_budgets {clock inputs outputs input_max output_max} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max $input_max -add_delay [get_ports $inputs]
    set_input_delay  {*}$outside -min 0          -add_delay [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output_max -add_delay [get_ports $outputs]
    set_output_delay {*}$outside -min 0           -add_delay [get_ports $outputs]
  }
}

if {$sdc_mode eq "flow"} {
  port_budgets clk_ra   $adc_inputs  $out_outputs 450.0  400.0
  port_budgets clk_rb   $adc_inputs  $out_outputs 600.0  533.0
  port_budgets pclk     $apb_inputs  $apb_outputs 5000.0 5000.0
  port_budgets scan_clk [concat $adc_inputs $apb_inputs $test_inputs] \
                        [concat $out_outputs $apb_outputs $test_outputs] 5000.0 5000.0
}

# =============================================================================
# Crossings and asynchronous ports
# =============================================================================

# -----------------------------------------------------------------------------
# Rate mux of the top's root
# -----------------------------------------------------------------------------

set root_stages  [get_pins {u_root_top.u_sync_a.u_stage1/D u_root_top.u_sync_b.u_stage1/D}]
set root_enables [get_pins {u_root_top.u_sync_a.u_stage2/CLK u_root_top.u_sync_b.u_stage2/CLK}]

# Each side's enable holds off the request of the other side, so it crosses
# into the other rate clock, where the synchronizer resolves it. The bound
# keeps the hand-over of the mux to the two falling edges of each side.
set_max_delay 500 -ignore_clock_latency -from $root_enables -to $root_stages
set_false_path -hold -from $root_enables -to $root_stages

# -----------------------------------------------------------------------------
# Rate select and side reports
# -----------------------------------------------------------------------------

# The select flop on pclk drives the synchronizers of all nine rate muxes at
# once. The bound keeps their switch times alike. Each lane adds its own
# bound from its pin.
set select_stages [concat $root_stages [get_pins {u_lane*/rate_sel}]]
set_max_delay 1000 -ignore_clock_latency -to $select_stages
set_false_path -hold -to $select_stages

# The nine roots report their running side on clk_ra and clk_rb, each bit
# into a two-stage synchronizer on pclk.
set side_stages [get_pins {u_switch.u_ack_sync*.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -to $side_stages
set_false_path -hold -to $side_stages

# -----------------------------------------------------------------------------
# Handshakes between pclk and the rate domain
# -----------------------------------------------------------------------------

# The hold request and the register request each enter a two-stage
# synchronizer in the rate domain, which must see them within one rate period.
# Their acknowledges, and the end of the rate domain's reset, enter
# synchronizers on pclk in the same way. These synchronizers also take their
# own domain's synchronous reset, so each bound starts at the other domain.
set pclk_registers [get_pins {u_apb.*/CLK u_switch.*/CLK}]
set rate_registers [get_pins {u_regfile.*/CLK u_datapath.*/CLK u_reset_rate.*/CLK}]
set_max_delay 1000 -ignore_clock_latency -from $pclk_registers \
  -to [get_pins {u_datapath.u_hold_sync.stage1*/D u_regfile.u_request_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from $rate_registers \
  -to [get_pins {u_apb.u_acknowledge_sync.stage1*/D u_switch.u_hold_sync.stage1*/D u_switch.u_running_sync.stage1*/D}]

# Address, write flag and data of a register request are loaded at least one
# pclk cycle before the request rises and held until the acknowledge falls.
# The rate domain reads them only after the synchronized request, so the
# bound of two rate periods leaves them settled well before then.
set_max_delay 2000 -ignore_clock_latency \
  -from [get_pins {u_apb.request_address*/CLK u_apb.request_write*/CLK u_apb.request_data*/CLK}]

# Read data and the error flag of a register request are loaded with the
# acknowledge and held until the next request. pclk reads them only after the
# synchronized acknowledge, two pclk cycles later.
set_max_delay 2000 -ignore_clock_latency -from [get_pins {u_regfile.read_data*/CLK u_regfile.read_error*/CLK}]

# Every path between pclk and a rate clock is one of the crossings bounded
# above, and hold has no meaning between these asynchronous clocks. In shift
# the handshakes run on scan_clk alone and keep their hold checks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_ra clk_rb}]
set_false_path -hold -from [get_clocks {clk_ra clk_rb}] -to [get_clocks pclk]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and presetn are asynchronous, and each partition synchronizes their
# release at its root, so only their arrival is bounded. Shift holds them
# inactive.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
