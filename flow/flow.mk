FLOW_WORK := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/fsr_chip/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/fsr_chip/base
FLOW_NETLIST ?= $(BUILD)/synth/fsr_chip.v
FLOW_SDC ?= constraints/func.sdc
FLOW_THREADS ?= 4
ROUTE_THREADS ?= 8

include tools/flow-tools.mk

# The netlist comes from synthesis outside the flow, so the flow's own
# synthesis targets are marked as made (-o) and never run. The platform
# holds every repair to cells of the same footprint. That is lifted here,
# on the command line, because the platform's value overrides the design's.
# The flow scripts' folder, where the machine's environment does not give it.
# It is exported, since the design's configuration, which the flow's own
# Makefile reads before it sets the folder, names the platform's views by it.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  MATCH_CELL_FOOTPRINT=0 $(FLOW_TOOLS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(dir $@)
	cp $< $@

flow-inputs: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

# Settings live in scripts and variables that the flow does not track, so
# each call builds its stages anew.
# The netlist's database is marked as made from a copy that the flow takes
# to be old, so it is removed here, or a new netlist would never reach it.
floorplan: flow-inputs
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) clean_floorplan clean_place
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_init -exit flow/picture.tcl

check-floorplan:
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def \
	  --lefs $(FLOW_RESULTS)/3_place.lefs --config flow/config.mk \
	  --pads $(FLOW_WORK)/pads.tsv --chains $(FLOW_WORK)/scan_chains.tsv

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

.PHONY: flow-inputs floorplan place check-floorplan clean-flow

# CLOCK TREE AND ROUTING
# Each stage starts from the saved database of the one before.
cts: flow-inputs
	$(ORFS) clean_cts
	$(ORFS) cts

route: FLOW_THREADS = $(ROUTE_THREADS)
route: flow-inputs
	$(ORFS) clean_route
	$(ORFS) route

.PHONY: cts route

# ECO
# The routed database is changed by script in a variant of its own, so that
# the routing stage stays as the flow left it and can be started again.
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/fsr_chip/eco
ECO = $(ORFS) FLOW_VARIANT=eco RCX_RULES=

# A clean checkout, or a change in the content of the netlist, the
# constraints, the PHY's views or the scripts and settings of the stages up
# to routing, builds the routed database first.
LATE_FLOW_FILES := flow/eco_output_enables.tcl flow/fill.py flow/handoff%.tcl flow/picture_final.tcl
ROUTE_INPUTS = $(FLOW_NETLIST) $(wildcard constraints/*.sdc) flow/config.mk tools/flow-tools.mk \
  tools/repair_settings.tcl $(filter-out $(LATE_FLOW_FILES),$(wildcard flow/*.tcl flow/*.py)) \
  phy/sdi_phy.lef $(PHY_LIBERTY)

# The netlist is made before its hash is taken. The thread counts are the
# flow's fixed ones, left out of the hash, since a target's own count (the
# ECO stage's) would otherwise reach this stamp as a change.
$(FLOW_WORK)/route.sha: $(FLOW_NETLIST) FORCE
	$(call content_stamp,$(ROUTE_INPUTS))

$(FLOW_RESULTS)/5_route.odb: $(FLOW_WORK)/route.sha
	$(MAKE) place
	$(MAKE) cts route

# The ECO stage and the finish run again when the routed database, the ECO's
# script or the PHY's layout change in content.
FINISH_INPUTS = $(FLOW_RESULTS)/5_route.odb flow/eco_output_enables.tcl flow/picture_final.tcl \
  tools/flow-tools.mk $(PHY_BUILD)/sdi_phy.gds

$(ECO_RESULTS)/finish.sha: $(FLOW_RESULTS)/5_route.odb $(PHY_BUILD)/sdi_phy.gds FORCE
	$(call content_stamp,$(FINISH_INPUTS))

eco: FLOW_THREADS = $(ROUTE_THREADS)
eco: $(FLOW_RESULTS)/5_route.odb
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/3_place.lefs $(ECO_RESULTS)/
	$(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_output_enables.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$(FLOW_RESULTS)/5_route.odb run

# FINISH
# The final database and DEF, and the GDS merge with the kit's cells, pads,
# SRAM and the PHY's layout. The flow's own extraction is left out, since it
# stops on the PHY's analog supply nets, which carry the analog pads' signal
# pins. Sign-off extracts the layout afresh, and the hand-off target writes
# its own SPEF with those pins taken off.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/finish.sha
	$(MAKE) eco
	$(ECO) clean_finish
	$(ECO) do-finish
	$(ECO) do-gds
	FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_init -exit flow/picture_final.tcl

finish: $(ECO_RESULTS)/6_final.gds

# SEAL RING AND FILL
# The kit's seal ring, then the project's own fill of active, poly and every
# metal, both in the merged layout's own top cell. The kit's fill script is
# not used, because its active fill took far too long on a die of this size
# and its metal fill entered the PHY outline. The seal ring script lays its
# width along y, so it is given the die's height as width.
CHIP_GDS := $(ECO_RESULTS)/fsr_chip.gds
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
FILL_THREADS ?= 4

$(ECO_RESULTS)/fill.sha: $(ECO_RESULTS)/6_final.gds FORCE
	$(call content_stamp,$(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def flow/fill.py,$(FILL_THREADS))

$(CHIP_GDS): $(ECO_RESULTS)/fill.sha
	read -r width height < <(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit}' \
	  $(ECO_RESULTS)/6_final.def) && \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$height -rd height=$$width \
	  -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(ECO_RESULTS)/6_sealed.gds
	$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(ECO_RESULTS)/6_sealed.gds -rd output=$(CHIP_GDS) \
	  -rd threads=$(FILL_THREADS)

gds: $(CHIP_GDS)

.PHONY: eco finish gds

# HAND-OFF VIEWS
# The GDS with seal ring and fill, the SDC of each mode, and the netlist, DEF,
# SPEF and Liberty model of the chip at each corner. The netlist and DEF are
# written anew with the nets that the ECO stage named like instances renamed.
# The abstract is written by OpenROAD from the DEF, because the router stopped
# with an internal error when asked for it. OpenROAD reads each SPEF back and
# OpenSTA each model, and both fail on a net without parasitics or an arc
# that strays from the flat design.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_THREADS ?= 4
PLATFORM_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_LEFS = $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_VIEWS)/lef/sg13g2_io.lef $(PLATFORM_VIEWS)/lef/bondpad_70x70.lef \
  $(KIT_REFS)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef phy/sdi_phy.lef

# Corners, each with its libraries. The SRAM's fast view is the kit's -55 C.
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_LIBS_slow_1p08V_125C = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REFS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT_REFS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib phy/sdi_phy_slow_1p08V_125C.lib
HANDOFF_LIBS_typ_1p20V_25C = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_REFS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(KIT_REFS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib phy/sdi_phy_typ_1p20V_25C.lib
HANDOFF_LIBS_fast_1p32V_m40C = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_REFS)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(KIT_REFS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib phy/sdi_phy_fast_1p32V_m40C.lib

# Extraction rules. The typical corner takes the kit's reference rules, and
# the slow and fast corners the spread of its max and min rule sets.
KIT_RCX := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
HANDOFF_RULES = $(PLATFORM_VIEWS)/rcx_patterns.rules
HANDOFF_SPREAD_RULES = nom $(KIT_RCX)/ihp-sg13g2.nom.magic.rules \
  min $(KIT_RCX)/ihp-sg13g2.min.magic.rules max $(KIT_RCX)/ihp-sg13g2.max.magic.rules
HANDOFF_SPREAD_CORNERS = slow_1p08V_125C max fast_1p32V_m40C min

# The kit's bidirectional pad has tables up to 10 pF, and so has the model's
# arc through it. The board's 10 pF and the pad's own pin lie beyond both,
# and the two readings differ by up to 0.115 ns (typical corner, run 24). A
# check on the wrong clock edge is off by half a core period.
HANDOFF_MODEL_TOLERANCE = 0.15

HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_LEFS="$(HANDOFF_LEFS)"
TIMER := $(shell command -v sta) -no_init -no_splash -exit

handoff: $(addprefix handoff-check-,$(HANDOFF_CORNERS)) $(addprefix handoff-check-shift-,$(HANDOFF_CORNERS)) \
  handoff-scan handoff-phy

handoff-views:
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(CHIP_GDS) $(HANDOFF_DIR)/fsr_chip.gds
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	$(HANDOFF_ENV) HANDOFF_DEF=$(ECO_RESULTS)/6_final.def HANDOFF_RULES=$(HANDOFF_RULES) \
	  HANDOFF_TYPICAL=typ_1p20V_25C HANDOFF_SPREAD_RULES="$(HANDOFF_SPREAD_RULES)" \
	  HANDOFF_SPREAD_CORNERS="$(HANDOFF_SPREAD_CORNERS)" \
	  $(ROUTER_SCRIPT) flow/handoff_extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/extract.log; exit 1; }
	grep '^Hand-off' $(HANDOFF_WORK)/extract.log
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DIR)/fsr_chip.def HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(VIEWER) -no_init -exit flow/handoff.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }

# One model a mode and corner, each in a session of its own: fsr_chip_CORNER
# for the functional mode and fsr_chip_shift_CORNER for scan shift.
handoff-model-%: handoff-views
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SDC=constraints/func.sdc \
	  HANDOFF_MODE=func HANDOFF_MODEL=fsr_chip_$* \
	  $(ROUTER_SCRIPT) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	grep '^Hand-off' $(HANDOFF_WORK)/model_$*.log

handoff-model-shift-%: handoff-views
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SDC=constraints/shift.sdc \
	  HANDOFF_MODE=shift HANDOFF_MODEL=fsr_chip_shift_$* \
	  $(ROUTER_SCRIPT) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_shift_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/model_shift_$*.log; exit 1; }

# Each model's port arcs against the flat design of its session. The
# comparison has targets of its own, which read the written files and write
# them first only where they are missing.
define compare_model
	test -f $(HANDOFF_DIR)/$(3).lib -a -f $(HANDOFF_DIR)/fsr_chip.v -a -f $(HANDOFF_WORK)/flat_$(3).tcl \
	  || $(MAKE) --no-print-directory handoff-model-$(if $(filter shift,$(1)),shift-)$(2)
	$(HANDOFF_ENV) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_MODEL=$(3) HANDOFF_MODEL_FILE=$(HANDOFF_DIR)/$(3).lib \
	  HANDOFF_SDC=constraints/$(1).sdc HANDOFF_MODEL_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE) \
	  $(TIMER) flow/handoff_check_model.tcl > $(HANDOFF_WORK)/check_$(3).log 2>&1 \
	  || { grep '^Hand-off\|^FAIL' $(HANDOFF_WORK)/check_$(3).log; exit 1; }
	grep '^Hand-off' $(HANDOFF_WORK)/check_$(3).log
endef

handoff-compare-%:
	$(call compare_model,func,$*,fsr_chip_$*)

handoff-compare-shift-%:
	$(call compare_model,shift,$*,fsr_chip_shift_$*)

handoff-check-%: handoff-model-%
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	  $(VIEWER) -no_init -exit flow/handoff_check_spef.tcl > $(HANDOFF_WORK)/check_spef_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/check_spef_$*.log; exit 1; }
	grep '^Hand-off' $(HANDOFF_WORK)/check_spef_$*.log
	$(call compare_model,func,$*,fsr_chip_$*)

handoff-check-shift-%: handoff-model-shift-%
	$(call compare_model,shift,$*,fsr_chip_shift_$*)

# PAD LIST AND SCAN DESCRIPTION
# Both are written from the final layout. The pad list is held to the pad
# ring and pin tables of the interface specification, and every scan chain
# is traced in the layout from its scan input pad to its scan output pad.
HANDOFF_PADS = $(HANDOFF_DIR)/fsr_chip_pads.tsv

handoff-pads:
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/pad_list.py --def $(ECO_RESULTS)/6_final.def --lef $(HANDOFF_LEFS) --out $(HANDOFF_PADS)
	python3 scripts/check_pad_list.py --pads $(HANDOFF_PADS) --interface doc/interface.rst

handoff-scan: handoff-pads
	python3 scripts/scan_description.py --chains $(FLOW_WORK)/scan_chains.tsv --def $(ECO_RESULTS)/6_final.def \
	  --lef $(HANDOFF_LEFS) --pads $(HANDOFF_PADS) --shift-sdc constraints/shift.sdc \
	  --out $(HANDOFF_DIR)/fsr_chip_scan.txt

# PHY VIEWS
# The views and the placeholder layout that the chip's GDS merged.
handoff-phy:
	mkdir -p $(HANDOFF_DIR)/phy
	cp $(PHY_VIEWS) phy/sdi_phy_model.sv $(PHY_BUILD)/sdi_phy.gds $(HANDOFF_DIR)/phy/

.PHONY: handoff handoff-views handoff-pads handoff-scan handoff-phy
