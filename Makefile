# Yvetola-FSR build. Every result is rebuilt from committed files into build/.
SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := fsr_chip
BUILD := build
SLOT_ENTRIES ?= 128
THREADS ?= 8

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates.
# A stamp holds the hash of its inputs' contents, not their names or places
# (and of any settings given as a second argument), and is rewritten only
# when that hash changes, so that a stage that depends on it runs only then.
# Stamps are remade on every call, and a missing input stops the build.
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; for file in $(1); do sha256sum < $$file || exit 1; done; } > $@.list
	@sha256sum < $@.list > $@.new && rm $@.list
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

FORCE:
.PHONY: FORCE

# TOOL BINDINGS
include tools/tools.mk

# UNITS OF THE FLOW
include tb/bench.mk
include phy/phy.mk
include flow/flow.mk
include model/model.mk
include signoff/signoff.mk
include scripts/checks.mk

help:
	@echo "make sim | unit | synth | floorplan | place | route | gds | signoff | model | ci"
.PHONY: help

# CONTINUOUS INTEGRATION
# Bench, coverage and mutants, the unit benches, synthesis, the flow through placement with its own stop
# checks, equivalence of the placed netlist with the RTL, early sign-off on
# the placed layout, and the floorplan and scan targets. The bond pads carry
# no logic and have no Liberty view, so they are left out of the netlist that
# the equivalence check reads.
CI_DIR = $(BUILD)/ci
CI_THREADS ?= 8

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_DIR)/bench

ci-place: synth
	$(MAKE) place check-floorplan

# CI proves the netlist that enters the flow and the placed netlist with its
# scan chains.
ci-equiv: synth
	$(MAKE) equiv EQUIV_DIR=$(realpath $(BUILD))/ci/equiv

ci-equiv-placed: ci-place
	$(MAKE) equiv-placed EQUIV_PLACED_NETLIST=$(BUILD)/equiv-placed/3_place.v

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def

ci: ci-bench unit ci-place ci-equiv ci-equiv-placed ci-early

.PHONY: ci ci-bench ci-place ci-equiv ci-equiv-placed ci-early
