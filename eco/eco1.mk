# =============================================================================
# eco1.mk : release 1.1, the LIMIT register as an ECO on release 1.0
# =============================================================================

ECO1_DIR     = eco/skeq-eco1
ECO1_TREE    = build/eco1/tree
ECO1_PATCHES = $(sort $(wildcard $(ECO1_DIR)/*.patch))
ECO1_SOURCES = design.json $(sort $(shell find rtl tb model tests/cases -type f 2>/dev/null))

.PHONY: eco1-tree eco1-model-test eco1-bench eco1-bench-mutants

# -----------------------------------------------------------------------------
# Patched copy of the release tree
# -----------------------------------------------------------------------------
# The released rtl/, tb/, model/ and tests/cases/ stay as they are. The copy
# is made again only when a patch or a released file changes content.
eco1-tree:
	@mkdir -p build/eco1
	@sum=$$(cat $(ECO1_PATCHES) $(ECO1_SOURCES) | md5sum | cut -d' ' -f1); \
	if [ -f $(ECO1_TREE)/.sources.md5 ] && [ "$$(cat $(ECO1_TREE)/.sources.md5)" = "$$sum" ]; then \
	  echo "$(ECO1_TREE) is up to date"; \
	else \
	  rm -rf $(ECO1_TREE) && mkdir -p $(ECO1_TREE) && \
	  cp -r rtl tb model design.json $(ECO1_TREE)/ && mkdir -p $(ECO1_TREE)/tests && \
	  cp -r tests/cases $(ECO1_TREE)/tests/ && \
	  for patch in $(ECO1_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO1_TREE) < $$patch || exit 1; \
	  done && \
	  echo "$$sum" > $(ECO1_TREE)/.sources.md5; \
	fi

eco1-model-test: eco1-tree
	cd $(ECO1_TREE) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

eco1-bench: eco1-tree
	$(SIGNOFF) run signoff/skeq-eco1.toml --only lock,design,bench

eco1-bench-mutants: eco1-tree
	$(SIGNOFF) run signoff/skeq-eco1.toml --only lock,design,bench,coverage,mutants

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# The patched RTL through the top's own synthesis, as the reference of
# equivalence, and the patch module, whose cells the ECO places.
ECO1_SYNTH_WORK = build/eco1/synth
ECO1_SYNTH      = $(ECO1_SYNTH_WORK)/results/asap7/skeq/base/1_2_yosys.v
ECO1_RTL        = $(addprefix $(ECO1_TREE)/rtl/,skeq_sync.sv skeq_sync_fall.sv skeq_reset_sync.sv \
                    skeq_clock_gate.sv skeq_clock_mux.sv skeq_clock_root.sv skeq_sram.sv \
                    skeq_est_detector.sv skeq_estimator.sv skeq_datapath.sv skeq_regfile.sv \
                    skeq_apb.sv skeq_switch_ctrl.sv skeq.sv)
ECO1_PATCH_DIR  = build/eco1/patch
ECO1_PATCH      = $(ECO1_PATCH_DIR)/patch_cells.tcl

.PHONY: eco1-synth eco1-patch eco1-final eco1-picture

eco1-synth: eco1-tree $(LANE_VIEW_FILES)
	$(ORFS_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO1_SYNTH_WORK) SDC_FILE=$(TOP_SDC) \
	  LANE_VIEWS=$(LANE_VIEWS) DONT_USE_CELLS='$(TOP_DONT_USE)' VERILOG_FILES='$(ECO1_RTL)' synth
	test -s $(ECO1_SYNTH)

eco1-patch: $(ECO1_PATCH)

$(ECO1_PATCH): $(ECO1_DIR)/patch.sv flow/eco1/patch_synth.ys.tcl flow/eco1/patch_netlist.py
	mkdir -p $(ECO1_PATCH_DIR)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ECO_PATCH_RTL=$(ECO1_DIR)/patch.sv ECO_PATCH_DIR=$(ECO1_PATCH_DIR) \
	  yosys -q -l $(ECO1_PATCH_DIR)/patch_synth.log -c flow/eco1/patch_synth.ys.tcl
	$(PYTHON) flow/eco1/patch_netlist.py $(ECO1_PATCH_DIR)/patch.json $@

# -----------------------------------------------------------------------------
# ECO on the routed top
# -----------------------------------------------------------------------------
# Release 1.0's final database is the start. The stage runs again only when
# the start, the patch, the reference netlist or a script changes content.
ECO1_RESULTS = $(TOP_WORK)/results/asap7/skeq/eco1
ECO1_LOGS    = $(TOP_WORK)/logs/asap7/skeq/eco1
ECO1_BASE    = $(TOP_WORK)/results/asap7/skeq/base
# The ECO runs after both levels are built, with the machine to itself
ECO1_CPUS   ?= 0-13
ECO1_CORES  ?= 14
ECO1_FLOW    = taskset -c $(ECO1_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               NUM_CORES=$(ECO1_CORES) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
               SDC_FILE=$(TOP_SDC) LANE_VIEWS=$(LANE_VIEWS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
               FLOW_VARIANT=eco1
ECO1_CHAINS  = build/eco1/chains.tcl
ECO1_INPUTS  = $(ECO1_BASE)/6_final.odb $(ECO1_BASE)/6_final.sdc $(ECO1_PATCH) $(ECO1_SYNTH) \
               $(ECO1_CHAINS) flow/eco1/eco.tcl flow/common/eco.tcl flow/common/eco_extract.tcl \
               $(TOP_CONFIG)

# The top's own scan chains as release 1.0 stitched them
$(ECO1_CHAINS): $(ECO1_BASE)/6_final.v flow/eco1/chains.py scripts/scan_shift.py
	mkdir -p $(@D)
	$(PYTHON) flow/eco1/chains.py $< $@

eco1-final: eco1-synth eco1-patch lane-handoff $(ECO1_CHAINS)
	@test -s $(ECO1_BASE)/6_final.odb || { echo "no release 1.0 top at $(ECO1_BASE)"; exit 1; }
	@mkdir -p $(ECO1_RESULTS)
	@sum=$$(cat $(ECO1_INPUTS) | md5sum | cut -d' ' -f1); \
	if [ -s $(ECO1_RESULTS)/6_final.gds ] && [ -f $(ECO1_RESULTS)/inputs.md5 ] && \
	   [ "$$(cat $(ECO1_RESULTS)/inputs.md5)" = "$$sum" ]; then \
	  echo "$(ECO1_RESULTS) is up to date"; \
	else \
	  rm -f $(ECO1_RESULTS)/inputs.md5 $(ECO1_RESULTS)/6_* && \
	  cp $(ECO1_BASE)/6_final.odb $(ECO1_RESULTS)/6_0_start.odb && \
	  cp $(ECO1_BASE)/6_final.sdc $(ECO1_RESULTS)/6_0_start.sdc && \
	  $(ECO1_FLOW) ECO_PATCH_CELLS=$(ECO1_PATCH) ECO_SYNTH_NETLIST=$(ECO1_SYNTH) ECO_CHAINS=$(ECO1_CHAINS) \
	    RUN_SCRIPT=flow/eco1/eco.tcl RUN_LOG_NAME_STEM=6_0_eco1 run && \
	  $(ECO1_FLOW) do-6_report && \
	  cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc && \
	  $(ECO1_FLOW) do-gds && \
	  test -s $(ECO1_RESULTS)/6_final.gds && \
	  $(ECO1_FLOW) RUN_SCRIPT=flow/common/check_stage.tcl CHECK_STAGE=6_final \
	    RUN_LOG_NAME_STEM=check_6_final run && \
	  echo "$$sum" > $(ECO1_RESULTS)/inputs.md5; \
	fi

# Layout picture with the ECO's cells marked
eco1-picture:
	test -s $(ECO1_RESULTS)/6_final.odb
	openroad -no_splash -exit -python scripts/layout_picture.py $(ECO1_RESULTS)/6_final.odb \
	  runs/skeq_eco1.png 900 eco1_,u_regfile.limit

# -----------------------------------------------------------------------------
# Sign-off of release 1.1
# -----------------------------------------------------------------------------
# The own checks run on the ECO'd top with the lane of release 1.0, and the
# four-state run of the RTL on the patched copy.
ECO1_OWN = OWN_TOP_RESULTS=$(ECO1_RESULTS) OWN_TOP_DESIGN=$(ECO1_DIR)/design.json \
           OWN_WORK=build/own-eco1 OWN_TOP_SIGNOFF=build/signoff/skeq-eco1

.PHONY: signoff-eco1 own-checks-eco1

signoff-eco1: eco1-tree
	$(SIGNOFF) run signoff/skeq-eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

own-checks-eco1: eco1-tree
	$(MAKE) --no-print-directory own-checks $(ECO1_OWN)
