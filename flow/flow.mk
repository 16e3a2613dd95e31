FLOW_WORK := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/fsr_chip/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/fsr_chip/base
FLOW_NETLIST ?= $(BUILD)/synth/fsr_chip.v
FLOW_SDC ?= constraints/func.sdc
FLOW_THREADS ?= 4

include tools/flow-tools.mk

# The netlist comes from synthesis outside the flow, so the flow's own
# synthesis targets are marked as made (-o) and never run.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  $(FLOW_TOOLS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(dir $@)
	cp $< $@

flow-inputs: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

# Settings live in scripts and variables that the flow does not track, so
# each call builds its stages anew.
floorplan: flow-inputs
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
