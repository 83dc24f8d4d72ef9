# testbench runs in Verilator, as the sign-off command builds it, and in the team's simulator
#   make -f tb/bench.mk bench            every run in both, with a summary
#   make -f tb/bench.mk bench-verilator  Verilator only
#   make -f tb/bench.mk bench-sim        the simulator only
#   make -f tb/bench.mk bench-b1         the stepping B1 bench on the patched RTL, in both
#   bench-b1-verilator, bench-b1-sim     the B1 bench in one of them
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

BENCH_DIR := $(BUILD)/bench
BENCH_DESIGN := designs/fcam.json
BENCH_RUNNER := $(PYTHON) tb/run_bench.py --design $(BENCH_DESIGN)
BENCH_FILES := $(BENCH_DIR)/files.f
BENCH_BINARY := $(BENCH_DIR)/verilator/fcam_tb
BENCH_SOURCES := $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh tb/models/*.sv)
BENCH_RUN = $(BENCH_RUNNER) run --logs $(BENCH_DIR)/logs --jobs $(BENCH_THREADS) $(if $(BENCH_ONLY),--only $(BENCH_ONLY))

.PHONY: bench bench-verilator bench-sim

$(BENCH_FILES): $(BENCH_DESIGN) tb/run_bench.py $(wildcard rtl/*/*.sv)
	@mkdir -p $(@D)
	$(BENCH_RUNNER) files > $@

$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    --top-module fcam_tb -Mdir $(@D) -j $(BENCH_THREADS) -o fcam_tb -f $(BENCH_FILES) > $(@D)/build.log 2>&1

bench-verilator: $(BENCH_BINARY)
	$(BENCH_RUN) --sim "verilator=$(BENCH_BINARY)"

bench-sim: $(BENCH_FILES)
	$(BENCH_RUN) --sim "simulator=$(call sim_bench_command,$(BENCH_FILES))"

bench: $(BENCH_BINARY) $(BENCH_FILES)
	$(BENCH_RUN) --sim "verilator=$(BENCH_BINARY)" --sim "simulator=$(call sim_bench_command,$(BENCH_FILES))"

# stepping B1, built and logged apart from A0
BENCH_B1_DIR := $(BUILD)/bench_b1
BENCH_B1_DESIGN := designs/fcam_b1.json
BENCH_B1_RUNNER := $(PYTHON) tb/run_bench.py --design $(BENCH_B1_DESIGN)
BENCH_B1_FILES := $(BENCH_B1_DIR)/files.f
BENCH_B1_BINARY := $(BENCH_B1_DIR)/verilator/fcam_b1_tb
BENCH_B1_SIM = $(call sim_bench_command,$(BENCH_B1_FILES),fcam_b1_tb)
BENCH_B1_RUN = $(BENCH_B1_RUNNER) run --logs $(BENCH_B1_DIR)/logs --jobs $(BENCH_THREADS) $(if $(BENCH_ONLY),--only $(BENCH_ONLY))

.PHONY: bench-b1 bench-b1-verilator bench-b1-sim

$(BENCH_B1_FILES): $(BENCH_B1_DESIGN) tb/run_bench.py $(BUILD)/b1/rtl.stamp
	@mkdir -p $(@D)
	$(BENCH_B1_RUNNER) files > $@

$(BENCH_B1_BINARY): $(BENCH_B1_FILES) tb/fcam_tb_pkg.sv tb/fcam_tb_common.svh tb/fcam_tb_tests.svh tb/fcam_b1_tb.sv $(wildcard tb/models/*.sv)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    --top-module fcam_b1_tb -Mdir $(@D) -j $(BENCH_THREADS) -o fcam_b1_tb -f $(BENCH_B1_FILES) > $(@D)/build.log 2>&1

bench-b1-verilator: $(BENCH_B1_BINARY)
	$(BENCH_B1_RUN) --sim "verilator=$(BENCH_B1_BINARY)"

bench-b1-sim: $(BENCH_B1_FILES)
	$(BENCH_B1_RUN) --sim "simulator=$(BENCH_B1_SIM)"

bench-b1: $(BENCH_B1_BINARY) $(BENCH_B1_FILES)
	$(BENCH_B1_RUN) --sim "verilator=$(BENCH_B1_BINARY)" --sim "simulator=$(BENCH_B1_SIM)"
