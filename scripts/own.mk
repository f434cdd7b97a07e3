# =============================================================================
# own.mk : the project's own checks and their tests
# =============================================================================

# Every target runs from the project's root. A check whose input is missing
# fails, and a session that ends without a verdict line fails too.

PYTHON        ?= python3
OWN_WORK      ?= build/own
OWN_THREADS   ?= 2
OWN_TIMEOUT   ?= 3600
OWN_MODES     ?= rate_a rate_b shift
OWN_CORNERS   ?= SS FF

OWN_LANE_RESULTS ?= build/flow/skeq_lane/results/asap7/skeq_lane/base
OWN_TOP_RESULTS  ?= build/flow/skeq/results/asap7/skeq/base
OWN_TOP_DESIGN   ?= design.json
OWN_LANE_SIGNOFF ?= build/signoff/skeq_lane
OWN_TOP_SIGNOFF  ?= build/signoff/skeq

# Inputs of each check
OWN_LANE_NETLIST   ?= $(OWN_LANE_RESULTS)/6_final.v
OWN_TOP_NETLIST    ?= $(OWN_TOP_RESULTS)/6_final.v
OWN_LANE_FINAL_DB  ?= $(OWN_LANE_RESULTS)/6_final.odb
OWN_TOP_FINAL_DB   ?= $(OWN_TOP_RESULTS)/6_final.odb
OWN_LANE_CLOCK_DB  ?= $(OWN_LANE_RESULTS)/4_cts.odb
# The lane's sign-off SPEF names its hierarchy inside flat net names, which
# the reader cannot place under a lane copy of the top, so the hierarchy is
# timed and simulated from the flow's own extraction of each level. The
# kit has one set of extraction rules, so one SPEF serves both corners.
OWN_FLAT_NETLISTS  ?= $(OWN_TOP_NETLIST) $(OWN_LANE_NETLIST)
OWN_TOP_SPEF_DIR   ?= $(OWN_WORK)/spef/skeq
OWN_LANE_SPEF_DIR  ?= $(OWN_WORK)/spef/skeq_lane

.PHONY: own-spef
own-spef:
	@mkdir -p $(OWN_TOP_SPEF_DIR) $(OWN_LANE_SPEF_DIR)
	@for corner in $(OWN_CORNERS); do \
	  test -s $(OWN_TOP_RESULTS)/6_final.spef && test -s $(OWN_LANE_RESULTS)/6_final.spef || \
	    { echo "FAIL own-spef: no 6_final.spef"; exit 1; }; \
	  ln -sfn $(abspath $(OWN_TOP_RESULTS))/6_final.spef $(OWN_TOP_SPEF_DIR)/$$corner.spef; \
	  ln -sfn $(abspath $(OWN_LANE_RESULTS))/6_final.spef $(OWN_LANE_SPEF_DIR)/$$corner.spef; \
	done

OWN_OPENROAD = timeout $(OWN_TIMEOUT) openroad -no_init -no_splash -threads $(OWN_THREADS)
OWN_STA      = timeout $(OWN_TIMEOUT) sta -no_splash

.PHONY: own-checks own-four-state-rtl own-four-state-netlist own-vt-share own-geometry \
        own-clock-tree-lane own-clock-tree own-flat-timing own-scan-shift own-switch-simulation \
        own-via-enclosure own-cases own-check-tests

# -----------------------------------------------------------------------------
# Sign-off set
# -----------------------------------------------------------------------------
# Each check runs whatever an earlier one gave, so that one run lists every
# miss.
own-checks:
	@status=0; \
	for target in own-four-state-rtl own-four-state-netlist own-vt-share own-geometry own-via-enclosure \
	              own-clock-tree own-flat-timing own-scan-shift own-switch-simulation; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Four-state simulation
# -----------------------------------------------------------------------------
own-four-state-rtl:
	@status=0; \
	$(PYTHON) scripts/four_state.py skeq_lane || status=1; \
	$(PYTHON) scripts/four_state.py skeq --design $(OWN_TOP_DESIGN) \
	  --work $(OWN_WORK)/four_state/skeq_rtl || status=1; \
	exit $$status

own-four-state-netlist:
	@status=0; \
	$(PYTHON) scripts/four_state.py skeq_lane --netlist $(OWN_LANE_NETLIST) || status=1; \
	$(PYTHON) scripts/four_state.py skeq --netlist $(OWN_TOP_NETLIST) \
	  --netlist $(OWN_LANE_NETLIST) --work $(OWN_WORK)/four_state/skeq_netlist || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# SLVT share and partition geometry
# -----------------------------------------------------------------------------
own-vt-share:
	$(PYTHON) scripts/vt_share.py $(OWN_LANE_NETLIST) $(OWN_TOP_NETLIST)

own-geometry:
	@mkdir -p $(OWN_WORK)/geometry; \
	status=0; \
	for level in lane:$(OWN_LANE_FINAL_DB) top:$(OWN_TOP_FINAL_DB); do \
	  log=$(OWN_WORK)/geometry/$${level%%:*}.log; \
	  $(OWN_OPENROAD) -python scripts/partition_geometry.py $${level#*:} > $$log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|  miss)" $$log || { echo "FAIL partition_geometry: no verdict, see $$log"; status=1; }; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Via enclosure over each whole GDS
# -----------------------------------------------------------------------------
# Sign-off's DRC reads windows of the top only, and its deck passes a cut short
# of its enclosure on two connected sides; scripts/via_enclosure.py measures
# every cut by the ten rules that its table holds. The lane's layers end at
# M6, so it has no V6 to V8; the top is measured by all ten. OWN_VIA_JOBS
# processes measure the cell in vertical stripes; the verdict and places do
# not depend on their number (a test compares one job with two).
OWN_LANE_GDS ?= $(OWN_LANE_RESULTS)/6_final.gds
OWN_TOP_GDS  ?= $(OWN_TOP_RESULTS)/6_final.gds
OWN_VIA_JOBS ?= 6
OWN_LANE_VIA_RULES = V1.M1.EN.1 V2.M2.EN.1 V3.M3.EN.1 V3.M4.EN.2 V4.M4.EN.1 V5.M5.EN.1

own-via-enclosure:
	@mkdir -p $(OWN_WORK)/via_enclosure; \
	status=0; \
	for level in lane top; do \
	  log=$(OWN_WORK)/via_enclosure/$$level.log; \
	  if [ $$level = lane ]; then \
	    $(PYTHON) scripts/via_enclosure.py $(OWN_LANE_GDS) --jobs $(OWN_VIA_JOBS) $(addprefix --rule ,$(OWN_LANE_VIA_RULES)) > $$log 2>&1 || status=1; \
	  else \
	    $(PYTHON) scripts/via_enclosure.py $(OWN_TOP_GDS) --jobs $(OWN_VIA_JOBS) > $$log 2>&1 || status=1; \
	  fi; \
	  grep -E "^(PASS|FAIL|  miss)" $$log || { echo "FAIL via_enclosure: no verdict, see $$log"; status=1; }; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Clock tree and flat timing, one session a mode and corner
# -----------------------------------------------------------------------------
# $(1): script, $(2): work folder, $(3): tool, $(4): inputs for each corner
define own_sessions
	@mkdir -p $(OWN_WORK)/$(2); \
	status=0; \
	for mode in $(OWN_MODES); do \
	  for corner in $(OWN_CORNERS); do \
	    env TIMING_MODE=$$mode TIMING_CORNER=$$corner $(4) \
	      $(3) -exit scripts/$(1) > $(OWN_WORK)/$(2)/$$mode.$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done; \
	for mode in $(OWN_MODES); do \
	  for corner in $(OWN_CORNERS); do \
	    log=$(OWN_WORK)/$(2)/$$mode.$$corner.log; \
	    grep -E "^(PASS|FAIL)" $$log || { echo "FAIL $(1) $$mode $$corner: no verdict, see $$log"; status=1; }; \
	    grep -q "^PASS" $$log || status=1; \
	  done; \
	done; \
	exit $$status
endef

OWN_FLAT_INPUTS = TIMING_TOP=skeq TIMING_NETLISTS="$(OWN_FLAT_NETLISTS)" \
  TIMING_SPEF=$(OWN_TOP_SPEF_DIR)/$$corner.spef TIMING_LANE_SPEF=$(OWN_LANE_SPEF_DIR)/$$corner.spef

# The lane's first tree, with parasitics estimated from placement
own-clock-tree-lane:
	$(call own_sessions,clock_tree.tcl,clock_tree_lane,$(OWN_OPENROAD),TIMING_DB=$(OWN_LANE_CLOCK_DB))

own-clock-tree: own-spef
	$(call own_sessions,clock_tree.tcl,clock_tree,$(OWN_STA),$(OWN_FLAT_INPUTS))

own-flat-timing: own-spef
	$(call own_sessions,flat_timing.tcl,flat_timing,$(OWN_STA),$(OWN_FLAT_INPUTS))

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------
own-scan-shift:
	@mkdir -p $(OWN_WORK)/scan_shift; \
	status=0; \
	$(PYTHON) scripts/scan_shift.py $(OWN_LANE_NETLIST) --top skeq_lane \
	  --work $(OWN_WORK)/scan_shift/skeq_lane --timeout $(OWN_TIMEOUT) \
	  > $(OWN_WORK)/scan_shift/skeq_lane.log 2>&1 || status=1; \
	$(PYTHON) scripts/scan_shift.py $(OWN_TOP_NETLIST) $(OWN_LANE_NETLIST) --top skeq \
	  --work $(OWN_WORK)/scan_shift/skeq --timeout $(OWN_TIMEOUT) \
	  > $(OWN_WORK)/scan_shift/skeq.log 2>&1 || status=1; \
	for level in skeq_lane skeq; do \
	  grep -E "^(PASS|FAIL)" $(OWN_WORK)/scan_shift/$$level.log || \
	    { echo "FAIL scan_shift $$level: no verdict, see $(OWN_WORK)/scan_shift/$$level.log"; status=1; }; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Rate switch in the timed netlists
# -----------------------------------------------------------------------------
# One run a corner, the corners side by side, each with its parts shared
# out between OWN_SWITCH_PROCESSES simulations (six processes in all).
OWN_SWITCH_TIMEOUT   ?= 10800
OWN_SWITCH_PROCESSES ?= 3

own-switch-simulation: own-spef
	@mkdir -p $(OWN_WORK)/switch_simulation; \
	for corner in $(OWN_CORNERS); do \
	  $(PYTHON) scripts/switch_simulation.py --corner $$corner --timeout $(OWN_SWITCH_TIMEOUT) \
	    --processes $(OWN_SWITCH_PROCESSES) \
	    --top-netlist $(OWN_TOP_NETLIST) --lane-netlist $(OWN_LANE_NETLIST) \
	    --top-spef $(OWN_TOP_SPEF_DIR)/$$corner.spef --lane-spef $(OWN_LANE_SPEF_DIR)/$$corner.spef \
	    --work $(OWN_WORK)/switch_simulation/$$corner > $(OWN_WORK)/switch_simulation/$$corner.log 2>&1 & \
	done; \
	wait; \
	status=0; \
	for corner in $(OWN_CORNERS); do \
	  log=$(OWN_WORK)/switch_simulation/$$corner.log; \
	  grep -E "^(PASS|FAIL|  miss)" $$log || { echo "FAIL switch_simulation $$corner: no verdict, see $$log"; status=1; }; \
	  grep -q "^PASS" $$log && ! grep -q "^FAIL" $$log || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Mutant proofs
# -----------------------------------------------------------------------------
# The sign-off survivor in the LANE_EN write decode, judged under the
# specification's clock and reset rules, a mutant of the same decode that
# the bench catches, on which the proof must fail, and an equivalent rewrite,
# on which it must pass.
OWN_MUTANT_CASES     ?= tests/cases/own_mutant_proof
OWN_MUTANT_SURVIVOR  ?= acc_selected_stuck_0
OWN_MUTANT_CAUGHT    ?= limit_selected_stuck_0
OWN_MUTANT_UNCHANGED ?= acc_selected_by_address

.PHONY: mutant-proof mutant-proof-fails mutant-proof-passes

# $(1): case, $(2): exit status that the target expects
define own_mutant_proof
	@mkdir -p $(OWN_WORK)/mutant_proof; \
	log=$(OWN_WORK)/mutant_proof/$(1).log; \
	$(PYTHON) scripts/mutant_proof.py $(OWN_MUTANT_CASES)/$(1).patch --rules --timeout $(OWN_TIMEOUT) \
	  --work $(OWN_WORK)/mutant_proof/$(1) > $$log 2>&1; \
	status=$$?; \
	cat $$log; \
	grep -qE "^(PASS|FAIL) mutant_proof" $$log || { echo "FAIL mutant_proof $(1): no verdict, see $$log"; exit 1; }; \
	test $$status -eq $(2) || { echo "FAIL $@: mutant_proof.py ended with $$status, $(2) expected"; exit 1; }
endef

mutant-proof:
	$(call own_mutant_proof,$(OWN_MUTANT_SURVIVOR),0)

mutant-proof-fails:
	$(call own_mutant_proof,$(OWN_MUTANT_CAUGHT),1)

mutant-proof-passes:
	$(call own_mutant_proof,$(OWN_MUTANT_UNCHANGED),0)

# -----------------------------------------------------------------------------
# Tests of the checks
# -----------------------------------------------------------------------------
own-cases:
	$(PYTHON) scripts/tests/own_cases.py

own-check-tests:
	$(PYTHON) -m pytest -q -p no:cacheprovider scripts/tests
