# PROJECT CHECKS
CHECKS_DIR := $(BUILD)/checks
CHECK_SCRIPTS := scripts
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SYNTH_NETLIST ?= $(BUILD)/synth/fsr_chip.v

include tools/check-sim.mk

# LAYOUT
# The routed layout when there is one, else the placed one
# The newest of the ECO stage's final layout and the flow's own stages, so
# that a layout left over from an earlier run is never judged.
CHECK_DEF = $(firstword $(shell ls -t $(wildcard $(ECO_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.def \
  $(FLOW_RESULTS)/5_route.def $(FLOW_RESULTS)/3_place.def) 2>/dev/null))
CHECK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(KIT_VIEWS)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  phy/sdi_phy.lef

define need_layout
	@test -n "$(CHECK_DEF)" || { echo "FAIL no placed or routed DEF in $(FLOW_RESULTS)"; exit 1; }
	@echo "layout $(CHECK_DEF)"
endef

check-phy:
	$(need_layout)
	@python3 $(CHECK_SCRIPTS)/check_phy.py --def $(CHECK_DEF) --lef $(CHECK_LEFS)

check-pads:
	$(need_layout)
	@python3 $(CHECK_SCRIPTS)/check_pad_order.py --def $(CHECK_DEF) --lef $(CHECK_LEFS)

check-outline:
	$(need_layout)
	@python3 $(CHECK_SCRIPTS)/check_outline.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --netlist $(CHECK_SYNTH_NETLIST)

# FLOORPLAN FIGURES
# Cells by band, nets across the buffer rows, the I/O registers' distances
# from the core edge, the global route's congestion markers, clock tree
# cells and spare cells, as the plan's floorplan and clock sections give
# them, from the final layout and the global route's reports. Then the
# distribution nets with their slow-corner delays, which need the parasitics
# extracted from the same layout by sign-off.
DISTRIBUTION_SPEF ?= $(BUILD)/signoff/fsr_chip/parasitics/slow_1p08V_125C.spef
DISTRIBUTION_DIR = $(CHECKS_DIR)/distribution

report-floorplan:
	$(need_layout)
	@python3 $(CHECK_SCRIPTS)/floorplan_figures.py --def $(CHECK_DEF) --netlist $(basename $(CHECK_DEF)).v \
	  --lef $(CHECK_LEFS) --congestion \
	  $(addprefix $(FLOW_REPORTS)/congestion,.rpt _post_repair_design.rpt _post_repair_timing.rpt _post_recover_power.rpt)
	@echo
	@python3 $(CHECK_SCRIPTS)/distribution_nets.py --def $(CHECK_DEF) --netlist $(basename $(CHECK_DEF)).v \
	  --lef $(CHECK_LEFS) --spef $(DISTRIBUTION_SPEF) --libs $(HANDOFF_LIBS_slow_1p08V_125C) \
	  --work $(DISTRIBUTION_DIR)

# ELECTROMIGRATION
# The current tables and the DEF that they were solved on come from one
# sign-off run with the IR check, not from the flow's results.
EM_RUN ?= $(BUILD)/signoff/fsr_chip
EM_DEF = $(EM_RUN)/layout/final.def
EM_CURRENTS = $(wildcard $(EM_RUN)/ir/*.current.csv)

check-em:
	@echo "layout $(EM_DEF)"
	@python3 $(CHECK_SCRIPTS)/check_em.py --def $(EM_DEF) --lef $(CHECK_LEFS) --currents $(EM_CURRENTS)

# CURRENT BY PAD
# The current that each core supply pad feeds and the worst drop at the SRAMs'
# supply pins, from the current and voltage tables of VDD and VSS
report-pad-currents:
	@echo "layout $(EM_DEF)"
	@python3 $(CHECK_SCRIPTS)/pad_currents.py --def $(EM_DEF) --lef $(CHECK_LEFS) \
	  --currents $(EM_RUN)/ir/VDD.current.csv $(EM_RUN)/ir/VSS.current.csv

# WIDE-LINE SPACE ON TOPMETAL2
# The kit's recommended space beside a wide TopMetal2 line (TM2.bR) as its
# design rules word it, on the final GDS (scripts/check_top_metal2.py). The
# kit's deck runs the rule shielded and passes two wide lines 2 um apart.
TOP_METAL2_GDS ?= $(ECO_RESULTS)/fsr_chip.gds

check-top-metal2:
	@test -n "$(PYTHON_EXE)" || { echo "FAIL PYTHON_EXE (Python with the klayout module) is not set"; exit 1; }
	@test -f $(TOP_METAL2_GDS) || { echo "FAIL no final GDS $(TOP_METAL2_GDS)"; exit 1; }
	@echo "layout $(TOP_METAL2_GDS)"
	@$(PYTHON_EXE) $(CHECK_SCRIPTS)/check_top_metal2.py --gds $(TOP_METAL2_GDS) --top fsr_chip

# STRICT ANTENNA CHECK
# The kit's antenna deck with each diode counted only from the metal level
# that joins it to the gate (scripts/antenna_strict.py), on the final GDS. It
# runs for over half an hour, so it is not among the checks.
ANTENNA_GDS ?= $(ECO_RESULTS)/fsr_chip.gds
antenna-strict:
	@test -f $(ANTENNA_GDS) || { echo "FAIL no final GDS $(ANTENNA_GDS)"; exit 1; }
	python3 $(CHECK_SCRIPTS)/antenna_strict.py --kit-decks $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks \
	  --gds $(ANTENNA_GDS) --top fsr_chip --out $(BUILD)/antenna_strict --threads 8

# The same check on a small GDS whose inverter input carries a long Metal1
# line and a diode joined only through Metal2 (tests/faults/antenna_fixture.py):
# the kit's deck passes it, and this check must end in FAIL with Ant.b markers.
fault-antenna-strict:
	mkdir -p $(BUILD)/antenna_fault
	$(PYTHON_EXE) tests/faults/antenna_fixture.py $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	  $(BUILD)/antenna_fault/fixture.gds
	python3 $(CHECK_SCRIPTS)/antenna_strict.py --kit-decks $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks \
	  --gds $(BUILD)/antenna_fault/fixture.gds --top antenna_fault --out $(BUILD)/antenna_fault --threads 2

# DATA PAD PATHS
# The data and enable slack of each sdram_dq pad, on the database and
# parasitics of one sign-off run, with the pad libraries of each corner.
DQ_RUN ?= $(BUILD)/signoff/fsr_chip
DQ_DIR = $(CHECKS_DIR)/dq

report-dq-%:
	@mkdir -p $(DQ_DIR)
	DQ_LIBS="$(HANDOFF_LIBS_$*)" DQ_LAYOUT=$(DQ_RUN)/layout/final.odb DQ_SPEF=$(DQ_RUN)/parasitics/$*.spef \
	  DQ_SDC=constraints/func.sdc DQ_OUT=$(DQ_DIR)/$*.tsv \
	  $(VIEWER) -no_init -no_splash -exit $(CHECK_SCRIPTS)/report_dq_paths.tcl > $(DQ_DIR)/$*.log 2>&1
	@echo "data pad paths $(DQ_DIR)/$*.tsv"

report-dq: $(addprefix report-dq-,$(HANDOFF_CORNERS))

# The read capture window's earliest and latest paths, one report a corner.
report-read-window-%:
	@mkdir -p $(DQ_DIR)
	DQ_LIBS="$(HANDOFF_LIBS_$*)" DQ_LAYOUT=$(DQ_RUN)/layout/final.odb DQ_SPEF=$(DQ_RUN)/parasitics/$*.spef \
	  DQ_SDC=constraints/func.sdc \
	  $(VIEWER) -no_init -no_splash -exit $(CHECK_SCRIPTS)/report_read_window.tcl > $(DQ_DIR)/read_window_$*.log 2>&1
	@grep -E 'slack' $(DQ_DIR)/read_window_$*.log || { echo "FAIL no read window paths in $(DQ_DIR)/read_window_$*.log"; exit 1; }

report-read-window: $(addprefix report-read-window-,$(HANDOFF_CORNERS))

pad-tables:
	@python3 $(CHECK_SCRIPTS)/pad_tables.py --lib-dir $(KIT_VIEWS)/sg13g2_io/lib > runs/008-pad-tables.txt

# SCAN SHIFT
# The netlist is written from the router's database, so that it holds the
# stitched chains, lockup latches and every buffer added after synthesis.
SCAN_DIR = $(CHECKS_DIR)/scan
CHECK_DB = $(firstword $(shell ls -t $(wildcard $(ECO_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.odb \
  $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/3_place.odb) 2>/dev/null))
CHECK_CHAINS ?= $(FLOW_WORK)/scan_chains.tsv
CHECK_GATE_MODELS := $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VIEWS)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

check-scan:
	@test -n "$(CHECK_DB)" || { echo "FAIL no placed or routed database in $(FLOW_RESULTS)"; exit 1; }
	@echo "layout $(CHECK_DB)"
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/fsr_chip.v $(SCAN_DIR)/trace.txt
	@CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$(SCAN_DIR)/fsr_chip.v $(ROUTER_SCRIPT) $(CHECK_SCRIPTS)/write_netlist.tcl \
	  > $(SCAN_DIR)/netlist.log 2>&1 || { tail -5 $(SCAN_DIR)/netlist.log; echo "FAIL netlist not written"; exit 1; }
	@printf '%s\n' $(SCAN_DIR)/fsr_chip.v $(CHECK_GATE_MODELS) tb/checks/sdi_phy_unlocked.sv \
	  tb/checks/bondpad_70x70.sv tb/checks/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@$(call check_simulation,scan_shift_tb,$(SCAN_DIR)/files.f,$(SCAN_DIR)/sim.log,gates,+trace=$(SCAN_DIR)/trace.txt) \
	  || { tail -20 $(SCAN_DIR)/sim.log; echo "FAIL scan shift simulation"; exit 1; }
	@python3 $(CHECK_SCRIPTS)/check_scan.py --chains $(CHECK_CHAINS) --trace $(SCAN_DIR)/trace.txt

# RESET
# Four-state runs on the RTL and on the synthesized netlist, each with the
# PHY model. A run passes only on its bench's own pass line.
RESET_DIR = $(CHECKS_DIR)/reset
RESET_BENCH := tb/sdi_phy_pkg.sv phy/sdi_phy_model.sv tb/checks/reset_tb.sv
CHECK_RTL := $(filter-out rtl/sdi_phy.sv,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

define reset_run
	@$(call check_simulation,reset_tb,$(RESET_DIR)/$(1)_files.f,$(RESET_DIR)/$(1).log,$(2),) \
	  && grep -q '^RESET CHECK PASS' $(RESET_DIR)/$(1).log \
	  && echo "$(1): $$(grep -h '^rst_n held\|^RESET CHECK' $(RESET_DIR)/$(1).log | tr '\n' ' ')" \
	  || { grep -h 'ERROR' $(RESET_DIR)/$(1).log | head -8; echo "FAIL reset check on the $(1)"; touch $(RESET_DIR)/failed; }
endef

check-reset:
	@mkdir -p $(RESET_DIR)
	@rm -f $(RESET_DIR)/failed
	@test -f $(CHECK_SYNTH_NETLIST) || { echo "FAIL synthesized netlist $(CHECK_SYNTH_NETLIST) is missing"; exit 1; }
	@printf '%s\n' $(CHECK_RTL) $(wildcard tb/cells/*.sv) $(RESET_BENCH) > $(RESET_DIR)/rtl_files.f
	@printf '%s\n' $(CHECK_SYNTH_NETLIST) $(CHECK_GATE_MODELS) $(RESET_BENCH) > $(RESET_DIR)/netlist_files.f
	$(call reset_run,rtl,)
	$(call reset_run,netlist,gates)
	@test ! -f $(RESET_DIR)/failed

# BENCH FIGURES
# The logs of the sign-off run's bench where it has run (make signoff runs the
# checks after it), else those of make sim. With neither, the check runs the
# bench first, so that it never reads a missing log as a pass.
SIGNOFF_BENCH_LOGS = $(wildcard $(BUILD)/signoff/fsr_chip/bench/run.test=*.log)
SIM_BENCH_LOGS = $(wildcard $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_RUNS))))
CHECK_BENCH_LOGS = $(or $(SIGNOFF_BENCH_LOGS),$(SIM_BENCH_LOGS))

check-figures:
	@logs="$(CHECK_BENCH_LOGS)"; \
	if [ -z "$$logs" ]; then \
	  echo "no bench logs: running the bench"; $(MAKE) --no-print-directory sim >/dev/null; \
	  logs="$(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_RUNS)))"; \
	fi; \
	echo "bench logs read: $$(echo $$logs | wc -w), $$(dirname $$(echo $$logs | cut -d' ' -f1))"; \
	python3 $(CHECK_SCRIPTS)/check_figures.py $$logs

# PLANTED FAULTS
# Build steps of faults that sign-off plants in a copy of the project
# (tests/faults). This one cuts one scan chain in the newest database.
fault-break-chain:
	CHECK_DB=$(CHECK_DB) CHECK_CHAINS=$(CHECK_CHAINS) $(ROUTER_SCRIPT) tests/faults/break_chain.tcl

# It moves the read checks of the slow functional model to the falling
# clk_core edge, writing the model first where there is none.
fault-falling-read-capture:
	test -f $(HANDOFF_DIR)/fsr_chip_slow_1p08V_125C.lib -a -f $(HANDOFF_DIR)/fsr_chip.v \
	  -a -f $(HANDOFF_WORK)/flat_fsr_chip_slow_1p08V_125C.tcl || $(MAKE) --no-print-directory handoff-model-slow_1p08V_125C
	sed -i '/pin(.sdram_dq/,/^    }$$/ s/_rising;/_falling;/' $(HANDOFF_DIR)/fsr_chip_slow_1p08V_125C.lib

# It adds a TopMetal2 line 2 um wide and 100 um long 3 um beside a strap of the
# final GDS (tests/faults/top_metal2_line.py).
fault-top-metal2:
	$(PYTHON_EXE) tests/faults/top_metal2_line.py $(TOP_METAL2_GDS) fsr_chip

# ALL
# The routed netlist's proof against the RTL joins the checks.
CHECKS := check-scan check-reset check-phy check-pads check-outline check-top-metal2 check-em check-figures equiv-placed

checks:
	@failed=""; for check in $(CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; echo "all project checks pass"

.PHONY: checks $(CHECKS) fault-break-chain fault-falling-read-capture fault-top-metal2 report-dq report-read-window pad-tables report-floorplan report-pad-currents antenna-strict fault-antenna-strict
