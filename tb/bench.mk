# CHIP TESTBENCH
BENCH_DIR := $(BUILD)/bench
BENCH_JSON = python3 -c "import json, sys; d = json.load(open('design.json')); print(eval(sys.argv[1]))"

# The PHY stub has ports only, so its behavioral model takes its place
BENCH_RTL := $(filter-out rtl/sdi_phy.sv,$(shell $(BENCH_JSON) "' '.join(d['files'])"))
BENCH_CELLS := $(wildcard tb/cells/*.sv)
BENCH_FILES := tb/sdi_phy_pkg.sv phy/sdi_phy_model.sv tb/sdram_model.sv tb/memory_monitor.sv \
               tb/spi_host.sv tb/output_checker.sv tb/fsr_tb.sv
BENCH_RUNS := $(shell $(BENCH_JSON) "' '.join(p.split()[0].split('=')[1] for p in d['bench']['plusargs'])" 2>/dev/null)
BENCH_PERIOD := $(shell $(BENCH_JSON) "d['clocks'][0]['period_ns']")
bench_args = $(shell $(BENCH_JSON) "next(p for p in d['bench']['plusargs'] if p.split()[0] == '+test=$(1)')")
BENCH_THREADS ?= 4

BENCH_BINARY := $(BENCH_DIR)/verilator/Vfsr_tb

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) design.json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module fsr_tb -Mdir $(BENCH_DIR)/verilator -j $(BENCH_THREADS) \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/verilator.log; exit 1)

bench-build: $(BENCH_BINARY)

# One log per run; a run passes when its last line, before the simulator's report, is BENCH PASS
sim-%: $(BENCH_BINARY)
	@set -o pipefail; timeout 300 $(BENCH_BINARY) $(call bench_args,$*) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/$*.log 2>&1; status=$$?; \
	  grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1 | grep -q '^BENCH PASS$$' && [ $$status = 0 ] \
	  && echo "$*: pass" || (grep -m 8 -E 'Error|FAIL' $(BENCH_DIR)/$*.log; echo "$*: FAIL"; exit 1)

sim: $(BENCH_BINARY)
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory sim-$$run || failed=$$((failed + 1)); done; \
	  echo "$$failed of $(words $(BENCH_RUNS)) runs failed"; [ $$failed = 0 ]

.PHONY: sim bench-build

# UNIT BENCHES
# Each script runs all its benches and fails if any of them fails.
UNIT_DIR := $(BUILD)/unit

unit:
	@failed=0; \
	  UNIT_DIR=$(UNIT_DIR) bash tb/unit/run.sh || failed=1; \
	  UNIT_DIR=$(UNIT_DIR) bash tb/unit/video_run.sh || failed=1; \
	  [ $$failed = 0 ]

.PHONY: unit

include tools/sim.mk
