# =============================================================================
# records.mk : clock gating and hold buffer figures of the top
# =============================================================================

# These figures go into the run records and are no sign-off checks. The
# file runs alone (make -f scripts/records.mk) or included by the Makefile.

RECORD_WORK        ?= build/own/records
RECORD_TIMEOUT     ?= 3600
RECORD_TOP_RESULTS ?= build/flow/skeq/results/asap7/skeq/base
RECORD_TOP_SIGNOFF ?= build/signoff/skeq
RECORD_LANE_VIEWS  ?= build/flow/skeq_lane/views
RECORD_FINAL_DB    ?= $(RECORD_TOP_RESULTS)/6_final.odb
RECORD_FINAL_SDC   ?= $(RECORD_TOP_RESULTS)/6_final.sdc
RECORD_FINAL_SPEF  ?= $(RECORD_TOP_RESULTS)/6_final.spef
RECORD_OPENROAD     = timeout $(RECORD_TIMEOUT) openroad -no_splash -threads 1

# Hold buffer stages: the databases after the tree and after global route,
# and the name of the stage that added the rest
RECORD_HOLD_STAGES ?= tree=$(RECORD_TOP_RESULTS)/4_1_cts.odb global_route=$(RECORD_TOP_RESULTS)/5_1_grt.odb
RECORD_HOLD_LAST   ?= route_eco

.PHONY: clock-gating clock-gating-fails hold-buffers

# -----------------------------------------------------------------------------
# Clock gates, gated flops and the saving estimate
# -----------------------------------------------------------------------------
clock-gating:
	@mkdir -p $(RECORD_WORK); \
	log=$(RECORD_WORK)/clock_gating.log; \
	env CLOCK_GATING_DB=$(RECORD_FINAL_DB) CLOCK_GATING_SIGNOFF=$(RECORD_TOP_SIGNOFF) \
	  $(RECORD_OPENROAD) -exit scripts/clock_gating.tcl > $$log 2>&1; \
	status=$$?; \
	sed -n '/^clock_gating /,/^RESULT/p' $$log; \
	grep "^FAIL" $$log; \
	grep -q "^RESULT" $$log || { echo "FAIL clock-gating: no result, see $$log"; status=1; }; \
	exit $$status

# A missing database and a database with no clock gate must both fail.
clock-gating-fails:
	@mkdir -p $(RECORD_WORK)/cases; \
	cases=$(RECORD_WORK)/cases; \
	rm -f $$cases/missing.odb $$cases/no_gate.odb; \
	status=0; \
	env CLOCK_GATING_DB=$$cases/missing.odb CLOCK_GATING_SIGNOFF=$(RECORD_TOP_SIGNOFF) \
	  $(RECORD_OPENROAD) -exit scripts/clock_gating.tcl > $$cases/missing.log 2>&1 && status=1; \
	grep -q "^FAIL clock_gating: .*missing.odb not found" $$cases/missing.log || status=1; \
	env CLOCK_GATING_DB=$$cases/no_gate.odb \
	  $(RECORD_OPENROAD) -exit tests/cases/own_clock_gating/no_gate_db.tcl > $$cases/no_gate_db.log 2>&1 || status=1; \
	test -s $$cases/no_gate.odb || status=1; \
	env CLOCK_GATING_DB=$$cases/no_gate.odb CLOCK_GATING_SIGNOFF=$(RECORD_TOP_SIGNOFF) \
	  $(RECORD_OPENROAD) -exit scripts/clock_gating.tcl > $$cases/no_gate.log 2>&1 && status=1; \
	grep -q "^FAIL clock_gating: skeq has no clock gate" $$cases/no_gate.log || status=1; \
	if [ $$status = 0 ]; then \
	  echo "PASS clock-gating-fails: a missing database and a database with no clock gate failed"; \
	else \
	  echo "FAIL clock-gating-fails: a bad input did not fail as expected, see $$cases"; \
	fi; \
	exit $$status

# -----------------------------------------------------------------------------
# Hold buffers by endpoint class and stage
# -----------------------------------------------------------------------------
# About 3,000 path searches, 15 to 20 minutes on one thread
hold-buffers:
	@mkdir -p $(RECORD_WORK); \
	log=$(RECORD_WORK)/hold_buffers.log; \
	env HOLD_DB=$(RECORD_FINAL_DB) HOLD_SDC=$(RECORD_FINAL_SDC) \
	  HOLD_SPEF=$(RECORD_FINAL_SPEF) HOLD_LANE_LIB=$(RECORD_LANE_VIEWS)/skeq_lane_fast.lib \
	  HOLD_STAGES="$(RECORD_HOLD_STAGES)" HOLD_LAST_STAGE=$(RECORD_HOLD_LAST) \
	  HOLD_TABLE=$(RECORD_WORK)/hold_buffers.tsv \
	  $(RECORD_OPENROAD) -exit scripts/hold_buffers.tcl > $$log 2>&1; \
	status=$$?; \
	sed -n '/^hold_buffers /,/^RESULT/p' $$log; \
	grep "^FAIL" $$log; \
	grep -q "^RESULT" $$log || { echo "FAIL hold-buffers: no result, see $$log"; status=1; }; \
	exit $$status
