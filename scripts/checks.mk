# PROJECT CHECKS
# Checks of targets that the sign-off command does not measure. Each reads the
# current build outputs and rebuilds nothing, except its own benches.
CHECKS_DIR := $(BUILD)/checks
CHECK_SCRIPTS := scripts

# The routed layout when there is one, else the placed one
CHECK_DEF = $(firstword $(wildcard $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/5_route.def $(FLOW_RESULTS)/3_place.def))
CHECK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  phy/sdi_phy.lef
CHECK_SYNTH_NETLIST ?= $(BUILD)/synth/fsr_chip.v
CHECK_CURRENTS = $(wildcard $(BUILD)/signoff/fsr_chip/ir/*.current.csv)
CHECK_BENCH_LOGS = $(wildcard $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_RUNS))) \
  $(addprefix $(BENCH_DIR)/poppy/,$(addsuffix .log,$(BENCH_RUNS))))

define need_layout
	@test -n "$(CHECK_DEF)" || { echo "FAIL no placed or routed DEF in $(FLOW_RESULTS)"; exit 1; }
	@echo "layout $(CHECK_DEF)"
endef

# LAYOUT
check-phy:
	$(need_layout)
	@python3 $(CHECK_SCRIPTS)/check_phy.py --def $(CHECK_DEF) --lef $(CHECK_LEFS)

check-pads:
	$(need_layout)
	@python3 $(CHECK_SCRIPTS)/check_pad_order.py --def $(CHECK_DEF) --lef $(CHECK_LEFS)

check-outline:
	$(need_layout)
	@python3 $(CHECK_SCRIPTS)/check_outline.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --netlist $(CHECK_SYNTH_NETLIST)

check-em:
	$(need_layout)
	@python3 $(CHECK_SCRIPTS)/check_em.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --currents $(CHECK_CURRENTS)

# BENCH FIGURES
check-figures:
	@python3 $(CHECK_SCRIPTS)/check_figures.py $(or $(CHECK_BENCH_LOGS),$(BENCH_DIR)/workload.log)

# ALL
CHECKS := check-phy check-pads check-outline check-em check-figures

checks:
	@failed=""; for check in $(CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; echo "all project checks pass"

.PHONY: checks $(CHECKS)
