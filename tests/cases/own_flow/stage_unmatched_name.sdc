# =============================================================================
# stage_unmatched_name.sdc : lane SDC with an exception that matches nothing
# =============================================================================

# The stage check must fail on this file, for the missing register.
source $::env(CASE_BASE_SDC)

set_false_path -hold -to [get_pins u_missing_register/D]
