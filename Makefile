# Yvetola-FSR build. Every result is rebuilt from committed files into build/.
SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := fsr_chip
BUILD := build
SLOT_ENTRIES ?= 128
THREADS ?= 8

# TOOL BINDINGS
include tools/tools.mk

# UNITS OF THE FLOW
include tb/bench.mk
include phy/phy.mk
include flow/flow.mk
include model/model.mk
include signoff/signoff.mk
include scripts/checks.mk

help:
	@echo "make sim | synth | floorplan | place | route | gds | signoff | model | ci"
.PHONY: help
