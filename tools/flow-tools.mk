# ROUTER
# The layout flow runs on laypnr, which takes OpenROAD's command line and
# scripts. Pictures are drawn by OpenROAD from DEF, since laypnr draws none.
ROUTER := $(shell command -v laypnr)
ROUTER_SCRIPT = $(ROUTER) -no_init -exit
VIEWER := $(shell command -v openroad)
FLOW_TOOLS = OPENROAD_EXE=$(ROUTER) NUM_CORES=$(FLOW_THREADS)
