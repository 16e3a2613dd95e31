# SYNTHESIS
export PDK_ROOT ?= /opt/pdk
SYNTH_DIR := $(BUILD)/synth
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC ?= constraints/func.sdc
PHY_SLOW_LIB ?= phy/sdi_phy_slow_1p08V_125C.lib
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

synth: $(SYNTH_DIR)/fsr_chip.v

# Synthesis runs again when its inputs or the slot table's size change in
# content. Of design.json only what is not the bench's counts, so that a change
# of the bench's runs leaves the layout standing.
SYNTH_DESIGN_SHA := $(shell python3 -c 'import json, hashlib; d = json.load(open("design.json")); d.pop("bench"); \
  print(hashlib.sha256(json.dumps(d, sort_keys=True).encode()).hexdigest())')
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,tools/synth.tcl tools/synth.mk $(SYNTH_SDC) $(PHY_SLOW_LIB) $(SYNTH_RTL),$(SLOT_ENTRIES) $(SYNTH_DESIGN_SHA))

$(SYNTH_DIR)/fsr_chip.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/views
	mkdir -p $(SYNTH_DIR)
	echo $(SLOT_ENTRIES) > $(SYNTH_DIR)/slot_entries.txt
	timeout 1800 gatesyn tools/synth.tcl $(SYNTH_DIR) $(SLOT_ENTRIES) $(PHY_SLOW_LIB) $(SYNTH_SDC) $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/cells.txt | head -9

# Every setting of the slot table that the specification accepts, each in a
# folder of its own, for choosing the one nearest the planned cell count.
SLOT_SWEEP ?= 32 48 64 80 96 112 128
synth-sweep:
	for entries in $(SLOT_SWEEP); do \
	  mkdir -p $(SYNTH_DIR)/sweep/$$entries; \
	  timeout 1800 gatesyn tools/synth.tcl $(SYNTH_DIR)/sweep/$$entries $$entries $(PHY_SLOW_LIB) $(SYNTH_SDC) $(SYNTH_RTL) \
	    > $(SYNTH_DIR)/sweep/$$entries/synth.log 2>&1 || exit 1; \
	  echo "$$entries $$(grep '^logic ' $(SYNTH_DIR)/sweep/$$entries/cells.txt)"; \
	done

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one level below. The netlist is
# read from a copy whose names take dots where the netlist has slashes, as the
# reference does, so that registers pair by name.
# eqcheck compares pad cells at their pins as boxes, which leaves the core
# side of scan_en free whatever the job holds at the port. The input pad is
# read as the buffer that the kit's Liberty makes it, so that scan_en 0
# reaches the scan flops.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_NETLIST ?= $(SYNTH_DIR)/fsr_chip.v
EQUIV_NETLIST_OPTIONS ?=
EQUIV_VIEWS := $(SYNTH_DIR)/views
EQUIV_RTL := $(filter-out rtl/sdi_phy.sv,$(SYNTH_RTL)) $(EQUIV_VIEWS)/sdi_phy.sv

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	cp $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(EQUIV_DIR)/inputs/stdcell.lib
	cp $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(EQUIV_DIR)/inputs/sram.lib
	awk '/^ *cell \(/ {input_pad = ($$0 ~ /cell \(sg13g2_IOPadIn\)/)} input_pad && /pad_cell :/ {next} {print} \
	  input_pad && /pin \(p2c\)/ {print "      function : \"pad\";"}' $(EQUIV_VIEWS)/sg13g2_io_boxes.lib > $(EQUIV_DIR)/inputs/io.lib
	cp $(EQUIV_VIEWS)/sdi_phy_slow.lib $(EQUIV_DIR)/inputs/phy.lib
	python3 tools/equiv_netlist.py $(EQUIV_NETLIST_OPTIONS) $(EQUIV_NETLIST) $(EQUIV_DIR)/inputs/netlist.v \
	  > $(EQUIV_DIR)/netlist.log || { cat $(EQUIV_DIR)/netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/inputs/hints
	cp tools/equiv.yaml $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR)/inputs && timeout 1800 gatesyn ref --top fsr_chip -G SLOT_ENTRIES=$$(cat $(CURDIR)/$(SYNTH_DIR)/slot_entries.txt) \
	  --lib stdcell.lib --lib io.lib --lib sram.lib --lib phy.lib --blackbox sdi_phy --ignore-assertions --three-state \
	  --findings reference.found -o reference.v $(addprefix $(CURDIR)/,$(EQUIV_RTL)) > ../reference.log 2>&1 \
	  || { tail -20 ../reference.log; exit 1; }
	cd $(EQUIV_DIR) && timeout 2400 eqcheck --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -3 equiv.log; exit $$status

# EQUIVALENCE OF THE LAYOUT
# The flow's final netlist, or else one written from the placed database, with
# the layout beside it. The copy that the check reads drops the bond pads,
# ties each chain end low again at the kept scan output buffer as the RTL has
# it, and puts back the PHY's supply pins, which the netlist writer leaves out
# and the layout joins to the analog supply pads. The flow's paths are only
# known once its make include is read, so they are used in recipes alone.
EQUIV_PLACED_WORK = $(BUILD)/equiv-placed
EQUIV_PLACED_NETLIST ?= $(or $(wildcard $(ECO_RESULTS)/6_final.v),$(EQUIV_PLACED_WORK)/3_place.v)
EQUIV_PLACED_DEF ?= $(if $(filter $(EQUIV_PLACED_WORK)/3_place.v,$(EQUIV_PLACED_NETLIST)),$(FLOW_RESULTS)/3_place.def,$(EQUIV_PLACED_NETLIST:.v=.def))
EQUIV_PLACED_OPTIONS = --drop-cell 'bondpad_*' --scan-output 'u_core.u_scan_out_*:A' \
  --def $(EQUIV_PLACED_DEF) --supply-instance u_phy

equiv-placed:
	if [ $(EQUIV_PLACED_NETLIST) = $(EQUIV_PLACED_WORK)/3_place.v ]; then \
	  mkdir -p $(EQUIV_PLACED_WORK) && \
	  CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_NETLIST=$(EQUIV_PLACED_WORK)/3_place.v \
	    $(ROUTER_SCRIPT) scripts/write_netlist.tcl > $(EQUIV_PLACED_WORK)/netlist.log 2>&1 \
	    || { tail -5 $(EQUIV_PLACED_WORK)/netlist.log; exit 1; }; \
	fi
	test -f $(EQUIV_PLACED_DEF)
	$(MAKE) equiv EQUIV_NETLIST=$(EQUIV_PLACED_NETLIST) EQUIV_DIR=$(realpath $(BUILD))/equiv-placed/check \
	  EQUIV_NETLIST_OPTIONS="$(EQUIV_PLACED_OPTIONS)"

.PHONY: synth synth-sweep equiv equiv-placed
