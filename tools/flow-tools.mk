# ROUTER
# The layout flow runs on laypnr, which takes OpenROAD's command line and
# scripts. Pictures are drawn by OpenROAD from DEF, since laypnr draws none.
ROUTER := $(shell command -v laypnr)
ROUTER_SCRIPT = $(ROUTER) -no_init -exit
VIEWER := $(shell command -v openroad)
FLOW_TOOLS = OPENROAD_EXE=$(ROUTER) NUM_CORES=$(FLOW_THREADS) 'CTS_TOOL_ARGS=$(CTS_TOOL_ARGS)' \
  PRE_CTS_TCL=$(CURDIR)/tools/repair_settings.tcl PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/repair_settings.tcl

# The router's tree builder spends skew on data paths unless it is bounded.
# Registers on port paths must stay within 300 ps of the mean arrival.
CTS_TOOL_ARGS = -max_skew 0.25
