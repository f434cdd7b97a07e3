# =============================================================================
# synth.tcl : hierarchical synthesis with inferred clock gates
# =============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

set top $::env(DESIGN_NAME)
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# Hierarchy
# The modules in SYNTH_KEEP_MODULES (the Farrow unit) keep their boundary,
# and the wrappers around them are flattened with names joined by a dot, as
# the constraints name the clock root's cells.
hierarchy -check -top $top
if { $::env(SYNTH_HIERARCHICAL) } {
  # The slang frontend names each copy after its instance (module$path).
  foreach module $::env(SYNTH_KEEP_MODULES) {
    setattr -mod -set keep_hierarchy 1 "${module}\$*"
  }
}
scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)

# Register arrays
# The slang frontend reads every unpacked array as a memory. Its words are
# mapped to one register per element here, as the RTL names them, because
# the memory passes in synth merge words that are written together and name
# the flops after the merged word (acc_register[1] would hold lanes 4 to 7).
yosys proc
memory_collect
memory_map

synth -top $top -flatten -run :fine {*}$synth_args
synth -top $top -flatten -run fine: {*}$synth_args

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Clock gates
# One ICG for each register enable shared by enough flops. Its test enable is
# tied low here and joined to scan_en when the scan flops go in.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)

# Cell mapping
# Synthesis also bars SYNTH_DONT_USE_CELLS: SLVT, which repair brings in only
# by slack, and the scan flops, which replace the plain flops later.
set synth_dont_use {}
foreach pattern $::env(SYNTH_DONT_USE_CELLS) {
  lappend synth_dont_use -dont_use $pattern
}

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args {*}$synth_dont_use
opt
setundef -zero
abc {*}$abc_args {*}$synth_dont_use
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
