# =============================================================================
# place_report.tcl : placed timing of the top's own paths by interface
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set lanes [get_cells -hierarchical -filter "ref_name == skeq_lane" *]
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
set lane_inputs [get_pins -of_objects $lanes -filter "direction == input"]
set lane_outputs [get_pins -of_objects $lanes -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]

# Worst rate A setup path of each interface, at the slow corner
set groups [list \
  "ADC pins to input register"    [list -from [get_ports {adc_data* adc_valid}]] \
  "feed registers to lane pins"   [list -to $lane_inputs] \
  "lane pins to output register"  [list -from $lane_outputs] \
  "output register to pins"       [list -to [get_ports {out_data* out_valid}]] \
  "top logic to SRAM pins"        [list -to $sram_inputs] \
  "SRAM pins to top logic"        [list -from $sram_outputs] \
  "rate A, all paths"             [list] \
]

foreach {title selection} $groups {
  puts "\n=== $title"
  report_checks {*}$selection -path_group clk_ra -path_delay max -corner slow \
    -fields {fanout cap slew} -format full_clock_expanded -digits 1
}

puts "\n=== Summary"
foreach {title selection} $groups {
  set paths [find_timing_paths {*}$selection -path_group clk_ra -path_delay max -corner slow]
  if { [llength $paths] } {
    set slack [get_property [lindex $paths 0] slack]
    puts [format "%-32s %10.1f ps" $title $slack]
  } else {
    puts [format "%-32s %10s" $title "no path"]
  }
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Global route estimate
# -----------------------------------------------------------------------------
# The clock nets route as signals here, since the tree comes later.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
