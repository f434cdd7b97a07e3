# =============================================================================
# Makefile : build, test and sign-off of Nouakchott-SKEQ
# =============================================================================

SIGNOFF ?= signoff
PYTHON  ?= python3

.PHONY: all ci model-test cases bench-lane bench-top early-lane early-top signoff clean

all: ci

# -----------------------------------------------------------------------------
# Reference model and cases
# -----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# -----------------------------------------------------------------------------
# Function: specification lock, design description, benches
# -----------------------------------------------------------------------------
bench-lane:
	$(SIGNOFF) run signoff/skeq_lane.toml --only lock,design,bench

bench-top:
	$(SIGNOFF) run signoff/skeq.toml --only lock,design,bench

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
ci: model-test bench-lane bench-top

include flow/flow.mk
include flow/skeq.mk
include scripts/own.mk
