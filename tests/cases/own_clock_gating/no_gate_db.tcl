# =============================================================================
# no_gate_db.tcl : database of skeq_no_gate.v for clock_gating.tcl
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog [file join [file dirname [info script]] skeq_no_gate.v]
link_design skeq
write_db $::env(CLOCK_GATING_DB)
