# =============================================================================
# skeq.sdc : top clocks, port budgets and crossings
# =============================================================================

# Units are the ASAP7 Liberty units, ps and fF. Read alone, this is the flow's
# SDC. A sign-off mode sets SIGNOFF_MODE to its name, reads this file first
# and then its own, which adds the case analysis and the port budgets.
source /opt/signoff/sdc.tcl

set sdc_mode [expr {[info exists ::SIGNOFF_MODE] ? $::SIGNOFF_MODE : "flow"}]

# Objects for case analysis, set_sense and exceptions. OpenROAD crashes on
# an empty list in set_sense, and an exception whose list is empty covers
# every path, so a pattern that matches nothing stops the read here.
proc matching {command patterns} {
  set objects {}
  foreach pattern $patterns {
    set found [$command -quiet $pattern]
    if {![llength $found]} {
      error "$command $pattern matches nothing"
    }
    lappend objects {*}$found
  }
  return $objects
}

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
# derate of the characterized cells, and its setup and hold requirements are
# raised by the same 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late  1.10 [get_lib_cells */fakeram_256x64]

# The lane view holds one clock-to-output table per arc, the lane's late
# arrival, so a hold check scales a late value. The lane's shortest path to
# an output runs about 3% under it at FF, its clock nets being lighter at
# minimum load, so the lanes' early derate is 0.90. A flat netlist has no
# lane view and times the lane's own cells.
if {[llength [get_lib_cells -quiet */skeq_lane]]} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */skeq_lane]
}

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
    [matching get_pins u_pclk_mux.u_combine/B1]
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

  # The rate modes time the scan data ports on the rate clock, with test_mode
  # and scan_en held, so the flow gives them those budgets too.
  port_budgets clk_ra   {scan_in*}   {scan_out*}   500.0  500.0
  port_budgets clk_rb   {scan_in*}   {scan_out*}   666.67 666.67
  port_budgets scan_clk [concat $adc_inputs $apb_inputs $test_inputs] \
                        [concat $out_outputs $apb_outputs $test_outputs] 5000.0 5000.0
}

# =============================================================================
# Crossings and asynchronous ports
# =============================================================================

# -----------------------------------------------------------------------------
# Rate mux of the top's root
# -----------------------------------------------------------------------------

set root_stages  [matching get_pins {u_root_top.u_sync_a.u_stage1/D u_root_top.u_sync_b.u_stage1/D}]
set root_enables [matching get_pins {u_root_top.u_sync_a.u_stage2/CLK u_root_top.u_sync_b.u_stage2/CLK}]

# Each side's enable holds off the request of the other side, so it crosses
# into the other rate clock, where the synchronizer resolves it. The bound
# keeps the hand-over of the mux to the two falling edges of each side.
set_max_delay 500 -ignore_clock_latency -from $root_enables -to $root_stages
set_false_path -hold -from $root_enables -to $root_stages

# -----------------------------------------------------------------------------
# Rate select
# -----------------------------------------------------------------------------

# The select flop on pclk drives the synchronizers of all nine rate muxes at
# once. The bound keeps their switch times alike. Each lane adds its own
# bound from its pin.
set select_stages [concat $root_stages [matching get_pins u_lane*/rate_sel]]
set_max_delay 1000 -ignore_clock_latency -to $select_stages
set_false_path -hold -to $select_stages

# -----------------------------------------------------------------------------
# Handshakes between pclk and the rate domain
# -----------------------------------------------------------------------------

# Every other path between pclk and a rate clock either enters a two-stage
# synchronizer or leaves a register that its handshake holds stable. The
# synchronizers take the hold and register requests, their acknowledges, the
# end of the rate domain's reset and the running sides of the nine roots.
# The held registers are the request's address, write flag and data, loaded a
# pclk cycle before the request, and the read data and error flag, loaded with
# the acknowledge. Each is read only after its synchronized strobe, two cycles
# of the reading clock later. One rate period bounds them all. The bound names
# the clocks, not the flops, because the flow replaces every flop by its scan
# flop after reading the SDC, which drops the pins named on those flops.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {clk_ra clk_rb}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_ra clk_rb}] -to [get_clocks pclk]

# Scan ports carry rate-clock budgets, while a chain of the top's own logic
# may start or end on a pclk flop. Outside shift, scan_en is 0 by case
# analysis, so a scan flop's SI input is never selected and its output
# reaches scan_out only as a port that nothing reads. Those port paths
# between a rate clock and pclk are therefore false. In shift every flop is
# on scan_clk and they keep their checks. The rate modes cut every scan port
# path on the same grounds in their own files, so these two serve the flow,
# which leaves scan_en free. The chains exist only once the flow has
# stitched them, so the synthesized netlist gets neither exception.
if {$sdc_mode eq "flow" && [llength [get_pins -quiet */SI]]} {
  set_false_path -from [get_ports scan_in*] -to [get_clocks pclk]
  set_false_path -from [get_clocks pclk] -to [get_ports scan_out*]
}

# Every path between pclk and a rate clock is one of the crossings bounded
# above, and hold has no meaning between these asynchronous clocks. In shift
# the handshakes run on scan_clk alone and keep their hold checks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_ra clk_rb}]
set_false_path -hold -from [get_clocks {clk_ra clk_rb}] -to [get_clocks pclk]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

set reset_ports [get_ports {rst_n presetn}]

# rst_n and presetn are asynchronous. They reach the asynchronous set and
# reset of every reset synchronizer and, through the second stage's set and
# the test-mode bypass, the control registers, all of which a clock checks.
# Each partition synchronizes their release at its root, so only their
# arrival is bounded. The lanes' rst_n pins are bounded alike. Shift holds
# both resets inactive. No reset reaches a root gate's enable without first
# passing a register on the gate's own clock (root_enable, lane_reset_window),
# so a reset cannot cut a root pulse short.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports -to [all_clocks]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports -to [matching get_pins u_lane*/rst_n]
set_false_path -hold -from $reset_ports

# The lane's view turns the recovery checks behind its rst_n pin into setup
# checks, which the flow's check_setup counts as unconstrained without a
# clocked arrival. A zero input delay on clk_ra gives rst_n one, and the bound
# above still decides its timing.
if {$sdc_mode eq "flow"} {
  set_input_delay 0 -clock [get_clocks clk_ra] [get_ports rst_n]
}

# A reset drives out_valid and pready low as soon as it is asserted, without a
# clock, so that no row or access is taken in reset. That edge is asynchronous
# at the receiver, and no clock can check it. Only the flow, which leaves
# test_mode free, times it, through the reset synchronizers' test-mode bypass.
if {$sdc_mode eq "flow"} {
  set_false_path -from $reset_ports -to [get_ports {out_valid pready}]
}

# The flow leaves test_mode free, so a rate register that reaches a port
# through a reset bypass is also timed against scan_clk's port budget, with
# the 1 ns reset bound, while clk_ra and clk_rb never run with scan_clk. The
# false paths make the exclusion of the clock groups above win over that
# bound. test_mode itself is static in every mode (0 by case analysis in the
# rate modes, and 1 by definition in shift), so its own paths to the outputs
# are cut as well.
if {$sdc_mode eq "flow"} {
  set_false_path -from [get_clocks {clk_ra clk_rb}] -to [get_clocks scan_clk]
  set_false_path -from [get_clocks scan_clk] -to [get_clocks {clk_ra clk_rb}]
  set_false_path -from [get_ports test_mode] -to [all_outputs]
}
