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

eco: FLOW_THREADS = $(ROUTE_THREADS)
eco:
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/3_place.lefs $(ECO_RESULTS)/
	$(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_output_enables.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$(FLOW_RESULTS)/5_route.odb run

# FINISH
# The final database and DEF, and the GDS merge with the kit's cells, pads,
# SRAM and the PHY's layout. The flow's own extraction is left out, since it
# stops on the pad nets, whose port, pad and bond pad pins overlap without
# any wire between them. Sign-off extracts the layout afresh.
finish: eco phy-gds
	$(ECO) clean_finish
	$(ECO) do-finish
	$(ECO) do-gds
	FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_init -exit flow/picture_final.tcl

# SEAL RING AND FILL
# The kit's seal ring and metal fill go into the merged layout's own top
# cell. Active and poly fill is left out here, because the kit's script
# takes far too long on a die of this size. The seal ring script lays its
# width along y, so it is given the die's height as width.
CHIP_GDS := $(ECO_RESULTS)/fsr_chip.gds
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

gds: finish
	read -r width height < <(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit}' \
	  $(ECO_RESULTS)/6_final.def) && \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$height -rd height=$$width \
	  -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(ECO_RESULTS)/6_sealed.gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(CHIP_GDS) -rd no_activ \
	  $(ECO_RESULTS)/6_sealed.gds

.PHONY: eco finish gds

# HAND-OFF VIEWS
# The GDS with seal ring and fill, the final netlist and DEF, the SDC of each
# mode, and the chip's abstract. The abstract is written by OpenROAD from the
# DEF, because the router stopped with an internal error when asked for it.
# Liberty timing models and SPEF of the chip are not written yet.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  phy/sdi_phy.lef

handoff:
	mkdir -p $(HANDOFF_DIR)
	cp $(CHIP_GDS) $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def $(HANDOFF_DIR)/
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(ECO_RESULTS)/6_final.def HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(VIEWER) -no_init -exit flow/handoff.tcl > $(HANDOFF_DIR)/abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/abstract.log; exit 1; }

.PHONY: handoff
