# =============================================================================
# patch_synth.ys.tcl : synthesis of the ECO patch module
# =============================================================================

yosys -import

set libs [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_LVT_SS_nldm_*.lib*]
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
  lappend dont_use -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
  read_liberty -lib $lib
  lappend lib_args -liberty $lib
}

read_verilog -sv $::env(ECO_PATCH_RTL)
synth -top skeq_eco1_patch -flatten
opt -purge
abc {*}$lib_args {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -o $::env(ECO_PATCH_DIR)/patch_stat.txt stat {*}$lib_args
write_json $::env(ECO_PATCH_DIR)/patch.json
write_verilog -noattr $::env(ECO_PATCH_DIR)/patch.v
