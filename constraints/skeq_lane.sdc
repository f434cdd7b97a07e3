# =============================================================================
# skeq_lane.sdc : lane clocks, port budgets and crossings
# =============================================================================

# Units are the ASAP7 Liberty units, ps and fF. Read alone, this is the flow's
# SDC. A sign-off mode sets SIGNOFF_MODE to its name, reads this file first
# and then its own, which adds the case analysis and the port budgets.
source /opt/signoff/sdc.tcl

set sdc_mode [expr {[info exists ::SIGNOFF_MODE] ? $::SIGNOFF_MODE : "flow"}]

# Objects for case analysis and exceptions. OpenROAD crashes on an empty
# list in set_sense, and an exception whose list is empty covers every path,
# so a pattern that matches nothing stops the read here.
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

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -setup 40 [get_clocks clk_rb]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The flow sets no case analysis, so all three clocks pass the root to every
# register, while only one of them ever runs there. Sign-off modes pick the
# clock by case analysis instead and leave the synchronizer crossings bounded.
if {$sdc_mode eq "flow"} {
  set_clock_groups -logically_exclusive \
    -group [get_clocks clk_ra] -group [get_clocks clk_rb] -group [get_clocks scan_clk]
}

# =============================================================================
# Port environment
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

# Data ports meet the top's feed and output registers at the lane edge. Test
# ports are static in rate A and rate B.
set data_ports  {lane_en in_valid in_data* delay* out_valid out_data*}
set timed_ports [concat $data_ports {test_mode scan_en scan_in* scan_out*}]

# Half of the clock period on each side of the lane edge, counted from the
# mean clock arrival at the lane registers
proc port_budgets {clock ports} {
  set half    [expr {0.5 * [get_property [get_clocks $clock] period]}]
  set outside [at_mean_arrival $clock]
  set inputs  [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  set_input_delay  {*}$outside -max $half -add_delay $inputs
  set_input_delay  {*}$outside -min 0     -add_delay $inputs
  set_output_delay {*}$outside -max $half -add_delay $outputs
  set_output_delay {*}$outside -min 0     -add_delay $outputs
}

# The rate modes also time the scan data ports, with test_mode and scan_en
# held, so the flow gives them the rate budgets too.
if {$sdc_mode eq "flow"} {
  port_budgets clk_ra   [concat $data_ports {scan_in* scan_out*}]
  port_budgets clk_rb   [concat $data_ports {scan_in* scan_out*}]
  port_budgets scan_clk $timed_ports
}

# =============================================================================
# Crossings and asynchronous ports
# =============================================================================

set first_stages [matching get_pins {u_root.u_sync_a.u_stage1/D u_root.u_sync_b.u_stage1/D}]
set side_enables [matching get_pins {u_root.u_sync_a.u_stage2/CLK u_root.u_sync_b.u_stage2/CLK}]

# rate_sel comes from the top's select flop on pclk and is resolved by the
# falling-edge synchronizer on each side of the rate mux. The bound keeps the
# switch time of every root alike.
set_max_delay 500 -ignore_clock_latency -from [get_ports rate_sel] -to $first_stages
set_false_path -hold -from [get_ports rate_sel] -to $first_stages

# Each side's enable holds off the request of the other side, so it crosses
# into the other rate clock, where the synchronizer resolves it. The bound
# keeps the hand-over of the mux to the two falling edges of each side.
set_max_delay 500 -ignore_clock_latency -from $side_enables -to $first_stages
set_false_path -hold -from $side_enables -to $first_stages

# rate_ack carries the two enables to the top's pclk synchronizers. The lane's
# part of that crossing is bounded here and the top adds its own wire.
set_max_delay 500 -ignore_clock_latency -from $side_enables -to [get_ports rate_ack*]
set_false_path -hold -from $side_enables -to [get_ports rate_ack*]

# rst_n is asynchronous. It reaches the asynchronous set and reset of the
# reset synchronizer at the root and, through the second stage's set and the
# test-mode bypass, the control registers, all of which a clock checks. The
# synchronizer resolves its release, so only its arrival is bounded.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n] -to [all_clocks]
set_false_path -hold -from [get_ports rst_n]
