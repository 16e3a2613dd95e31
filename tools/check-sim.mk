# SIMULATOR OF THE PROJECT CHECKS
# Poppy runs the checks' benches in four states. Gate netlists run on the
# kit's cell models with specify blocks off, because these benches count
# cycles and look at levels, not delays.
CHECK_SIM_THREADS ?= 4

# $(call check_simulation,TOP,FILE LIST,LOG,gates or empty,PLUSARGS)
check_simulation = timeout 1200 poppy sim -f $(2) --top $(1) --threads $(CHECK_SIM_THREADS) \
  --timescale 1ns/1ps $(if $(4),-nospecify) $(5) > $(3) 2>&1
