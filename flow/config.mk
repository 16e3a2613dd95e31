FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = fsr_chip
export DESIGN_NICKNAME = fsr_chip
export PLATFORM = ihp-sg13g2

# INPUTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/fsr_chip.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

export SRAM_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PHY_MASTER = sdi_phy
export PHY_INSTANCE = u_phy
PHY_DIR ?= $(PROJECT_DIR)/phy
PHY_LEF ?= $(PHY_DIR)/sdi_phy.lef
PHY_SLOW_LIB ?= $(PHY_DIR)/sdi_phy_slow_1p08V_125C.lib
PHY_FAST_LIB ?= $(PHY_DIR)/sdi_phy_fast_1p32V_m40C.lib
PHY_TYP_LIB ?= $(PHY_DIR)/sdi_phy_typ_1p20V_25C.lib
PHY_GDS ?= $(PROJECT_DIR)/build/phy/sdi_phy.gds

# The pad views are named here rather than taken from the platform, whose
# pad library lacks the analog pad that the constraints refer to.
IO_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
PLATFORM_VIEWS = $(FLOW_HOME)/platforms/$(PLATFORM)
export LOAD_ADDITIONAL_FILES = 0

export ADDITIONAL_LEFS = $(PLATFORM_VIEWS)/lef/sg13g2_io.lef $(PLATFORM_VIEWS)/lef/bondpad_70x70.lef \
  $(SRAM_DIR)/lef/$(SRAM_MASTER).lef $(PHY_LEF)
export ADDITIONAL_SLOW_LIBS = $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib $(PHY_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib $(PHY_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib $(PHY_TYP_LIB)
export ADDITIONAL_GDS = $(PLATFORM_VIEWS)/gds/sg13g2_io.gds $(PLATFORM_VIEWS)/gds/bondpad_70x70.gds \
  $(SRAM_DIR)/gds/$(SRAM_MASTER).gds $(PHY_GDS)

# Both corners are loaded in every step, so that repair sees setup at the
# slow corner and hold at the fast one.
export CORNERS = slow fast

# CONSTRAINT CHECKS
export POST_SYNTH_TCL = $(FLOW_DIR)/check_constraints.tcl

# PAD RING
# The die follows from the pad ring: the south edge sets its width and the
# west edge its height. Every supply pad has a 1 um filler against its
# neighbours, because the kit's rules break (Cnt.b) where an IOVdd pad abuts
# an IOVss pad, and a 1 um filler clears them.
export IO_SEALRING_OFFSET = 70
export IO_GAP_FILLER = sg13g2_Filler200
export CORE_MARGIN = 25
export PAD_LIST = $(WORK_HOME)/pads.tsv
FLOORPLAN_BOXES := $(shell python3 $(FLOW_DIR)/padring.py \
  --lef $(PLATFORM_VIEWS)/lef/sg13g2_io.lef --lef $(PLATFORM_VIEWS)/lef/bondpad_70x70.lef \
  --lef $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef --gap-filler $(IO_GAP_FILLER) \
  --seal-ring $(IO_SEALRING_OFFSET) --core-margin $(CORE_MARGIN) --pads $(PAD_LIST))
export DIE_AREA = $(wordlist 1,4,$(FLOORPLAN_BOXES))
export CORE_AREA = $(wordlist 5,8,$(FLOORPLAN_BOXES))
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export DONT_USE_CELLS = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# FLOORPLAN
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 0

# SCAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_cells.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export SCAN_CHAINS = 16
export SCAN_CHAIN_LIST = $(WORK_HOME)/scan_chains.tsv

# MACROS
# Rows and channel of the elastic buffers, in um from the core's south-west
# corner. The channels carry the DQ bus south and the PHY lanes north.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl
export PLAYOUT_ROW_Y = 250
export INGEST_ROW_Y = 1000
export BUFFER_CHANNEL = 360
export PHY_KEEP_OUT = 40
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_finish.tcl
export PDN_STRAP_WIDTH = 20.0
export PDN_STRAP_PITCH = 100.0

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/io_regions.tcl
export IO_BAND = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# The port logic between the buffer rows crowded Metal3 and Metal5 at 0.45,
# where the east-west buses run, so the placer spreads it further.
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl

# DISTRIBUTION NETS AND SPARE CELLS
# The reset, scan enable and test-mode nets are built as planned trees after
# the global placement, before repair; the spare clusters are made at the end
# of the clock tree stage (flow/cts_repair.tcl). SPARE_RADIUS is the lattice
# pitch of the clusters in um, 35 um under the 250 um target for the spread
# of a cluster's cells (doc/plan.rst, Spare cells).
export PRE_RESIZE_TCL = $(FLOW_DIR)/distribution.tcl
export SPARE_RADIUS = 215

# CLOCK TREE
# The kit's fanout limit of 8 binds the leaves of every tree. CTS_ARGS
# replaces the flow's own tree options, so the cluster size is given again
# there, and the router's own tree options join from CTS_TOOL_ARGS.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -repair_clock_nets -balance_levels $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_CONSTRAINTS = $(SDC_FILE)
export SHIFT_CONSTRAINTS = $(PROJECT_DIR)/constraints/shift.sdc
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Hold into the SRAMs' pins needs a margin after routing.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/report_route.tcl

# DETAILED ROUTE
# Antenna repair runs after global and after detailed routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FILL CELLS
# Decap cells break rule M1.b of the kit's deck, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
