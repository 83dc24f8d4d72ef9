# Freising-CAM build
#   make bench      testbench runs on the RTL, in Verilator and the team's simulator
#   make model      protocol models (outside CI)
#   make flow       synthesis and layout of both levels, as far as the flow goes
#   make signoff    both levels rebuilt to GDS and signed off, with the project's own checks
#   make ci         what CI runs on every landing

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

ROOT  := $(CURDIR)
BUILD := build

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tb/bench.mk
include eco/eco.mk
include checks/checks.mk
include signoff/signoff.mk
include ci.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
