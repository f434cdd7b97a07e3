# =============================================================================
# bench_order3.mk : lane bench at Farrow order 3
# =============================================================================

PYTHON             ?= python3
BENCH_ORDER3_WORK  ?= build/bench_order3
BENCH_ORDER3_CPUS  ?= 12-14
BENCH_ORDER3       = taskset -c $(BENCH_ORDER3_CPUS) $(PYTHON) scripts/bench_order3.py

.PHONY: bench-lane-order3 bench-lane-order3-fails

bench-lane-order3:
	$(BENCH_ORDER3) --work $(BENCH_ORDER3_WORK)/pass

# The cubic scale constant 683 becomes 682 in a copy of the Farrow unit. The
# target passes only when the bench runs and fails (status 1), since status 2
# means that it could not run at all.
BENCH_ORDER3_FAULT = $(BENCH_ORDER3_WORK)/fault/skeq_farrow.sv

bench-lane-order3-fails:
	@mkdir -p $(dir $(BENCH_ORDER3_FAULT))
	@sed "s/23'sd683/23'sd682/" rtl/skeq_farrow.sv > $(BENCH_ORDER3_FAULT)
	@grep -q "23'sd682" $(BENCH_ORDER3_FAULT) || \
	  { echo "FAIL bench-lane-order3-fails: the fault was not made"; exit 1; }
	@$(BENCH_ORDER3) --work $(BENCH_ORDER3_WORK)/fault --rtl $(BENCH_ORDER3_FAULT); \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "PASS bench-lane-order3-fails: the bench failed on the cubic scale 682"; \
	else \
	  echo "FAIL bench-lane-order3-fails: bench status $$status on the cubic scale 682"; exit 1; \
	fi
