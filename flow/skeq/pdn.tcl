# =============================================================================
# pdn.tcl : spine grid, die-wide M7 to M9 mesh and macro connections
# =============================================================================

source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]
set core [$block getCoreArea]
set core_west [expr { [$core xMin] / $dbu }]
set core_south [expr { [$core yMin] / $dbu }]

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The spine has the rails and straps of a lane. Lanes block M1 to M6, so
# these layers stop at the lane outlines. M7 to M9 run over the whole die and
# M9 carries the supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

add_pdn_stripe -grid top -layer M7 -width [dict get $::grid_straps M7 width] \
  -pitch [dict get $::grid_straps M7 pitch] -spacing [grid_strap_spacing M7] \
  -offset [grid_strap_offset M7 $core_west] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width [dict get $::grid_straps M8 width] \
  -pitch [dict get $::grid_straps M8 pitch] -spacing [grid_strap_spacing M8] \
  -offset [grid_strap_offset M8 $core_south] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width [dict get $::grid_straps M9 width] \
  -pitch [dict get $::grid_straps M9 pitch] -spacing [grid_strap_spacing M9] \
  -offset [grid_strap_offset M9 $core_west] -starts_with POWER -extend_to_boundary

# pdngen's default via arrays on V6 and V8 break the cut spacing rules, so
# those cuts get a wider pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Each lane's M6 straps are its supply pins, joined by the M7 straps above.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells skeq_lane \
  -halo {1 1 1 1}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# The SRAM supply pins on M4 are joined by the spine's M5 straps over it.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {1 1 1 1}
add_pdn_connect -grid srams -layers {M4 M5}
