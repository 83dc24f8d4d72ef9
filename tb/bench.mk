# testbench runs in Verilator, as the sign-off command builds it, and in the team's simulator
#   make -f tb/bench.mk bench            every run in both, with a summary
#   make -f tb/bench.mk bench-verilator  Verilator only
#   make -f tb/bench.mk bench-sim        the simulator only
#   make -f tb/bench.mk bench-b1         the stepping B1 bench on the patched RTL, in both
#   bench-b1-verilator, bench-b1-sim     the B1 bench in one of them
#   make -f tb/bench.mk bench8, bench8-b1  the same benches on the eight-tile derivative fcam8
#   BENCH_ONLY=workload,ordering         a subset of the runs

BUILD ?= build
PYTHON ?= python3
VERILATOR ?= verilator
BENCH_THREADS ?= 4
BENCH_ONLY ?=

ifndef sim_bench_command
include tools/sim.mk
endif

# the patched RTL of stepping B1, when this file is the makefile
ifeq ($(firstword $(MAKEFILE_LIST)),tb/bench.mk)
include eco/eco.mk
endif

BENCH_SOURCES := $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh tb/models/*.sv)

# $(call bench_rules,TARGET,FOLDER,DESIGN,BENCH TOP,FILE LIST INPUTS)
#   TARGET runs the bench in both simulators, TARGET-verilator and TARGET-sim in one of them
define bench_rules
$(2)/files.f: $(3) tb/run_bench.py $(5)
	@mkdir -p $$(@D)
	$(PYTHON) tb/run_bench.py --design $(3) files > $$@

$(2)/verilator/$(4): $(2)/files.f $(BENCH_SOURCES)
	@mkdir -p $$(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    --top-module $(4) -Mdir $$(@D) -j $(BENCH_THREADS) -o $(4) -f $(2)/files.f > $$(@D)/build.log 2>&1

.PHONY: $(1) $(1)-verilator $(1)-sim
$(1)-verilator: $(2)/verilator/$(4)
	$(PYTHON) tb/run_bench.py --design $(3) run --logs $(2)/logs --jobs $(BENCH_THREADS) $$(if $$(BENCH_ONLY),--only $$(BENCH_ONLY)) \
	    --sim "verilator=$(2)/verilator/$(4)"

$(1)-sim: $(2)/files.f
	$(PYTHON) tb/run_bench.py --design $(3) run --logs $(2)/logs --jobs $(BENCH_THREADS) $$(if $$(BENCH_ONLY),--only $$(BENCH_ONLY)) \
	    --sim "simulator=$$(call sim_bench_command,$(2)/files.f,$(4))"

$(1): $(2)/verilator/$(4) $(2)/files.f
	$(PYTHON) tb/run_bench.py --design $(3) run --logs $(2)/logs --jobs $(BENCH_THREADS) $$(if $$(BENCH_ONLY),--only $$(BENCH_ONLY)) \
	    --sim "verilator=$(2)/verilator/$(4)" --sim "simulator=$$(call sim_bench_command,$(2)/files.f,$(4))"
endef

# A0 and stepping B1 of the six-tile engine, each built and logged apart, and the same of the derivative fcam8
$(eval $(call bench_rules,bench,$(BUILD)/bench,designs/fcam.json,fcam_tb,$(wildcard rtl/*/*.sv)))
$(eval $(call bench_rules,bench-b1,$(BUILD)/bench_b1,designs/fcam_b1.json,fcam_b1_tb,$(BUILD)/b1/rtl.stamp))
$(eval $(call bench_rules,bench8,$(BUILD)/bench8,designs/fcam8.json,fcam_tb,$(wildcard rtl/*/*.sv)))
$(eval $(call bench_rules,bench8-b1,$(BUILD)/bench8_b1,designs/fcam8_b1.json,fcam_b1_tb,$(BUILD)/b1/rtl.stamp))
