# FOUR-STATE SIMULATION
# Poppy runs the chip bench in four states beside the two-state Verilator runs.
POPPY_DIR = $(BENCH_DIR)/poppy
POPPY_SEED ?= 1

$(BENCH_DIR)/poppy/files.f: design.json tb/bench.mk
	mkdir -p $(POPPY_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $@

poppy-%: $(BENCH_DIR)/poppy/files.f
	@timeout 900 poppy sim -f $< --top fsr_tb --timescale 1ns/1ps --threads $(BENCH_THREADS) \
	  --seed $(POPPY_SEED) $(call bench_args,$*) +period_ns=$(BENCH_PERIOD) > $(POPPY_DIR)/$*.log 2>&1; status=$$?; \
	  grep -v '^- ' $(POPPY_DIR)/$*.log | tail -1 | grep -q '^BENCH PASS$$' && [ $$status = 0 ] \
	  && echo "$*: pass" || (grep -m 8 -E 'ERROR|FAIL' $(POPPY_DIR)/$*.log; echo "$*: FAIL"; exit 1)

sim-poppy: $(BENCH_DIR)/poppy/files.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory poppy-$$run || failed=$$((failed + 1)); done; \
	  echo "$$failed of $(words $(BENCH_RUNS)) runs failed"; [ $$failed = 0 ]

.PHONY: sim-poppy

# UNIT BENCHES IN FOUR STATES
unit-poppy:
	@UNIT_DIR=$(UNIT_DIR)/poppy UNIT_THREADS=$(BENCH_THREADS) bash tools/unit_sim.sh

.PHONY: unit-poppy
