# testbench runs in Verilator, as the sign-off command builds it, and in the team's simulator
#   make -f tb/bench.mk bench            every run in both, with a summary
#   make -f tb/bench.mk bench-verilator  Verilator only
#   make -f tb/bench.mk bench-sim        the simulator only
#   BENCH_ONLY=workload,ordering         a subset of the runs

BUILD ?= build
PYTHON ?= python3
VERILATOR ?= verilator
BENCH_THREADS ?= 4
BENCH_ONLY ?=

ifndef sim_bench_command
include tools/sim.mk
endif

BENCH_DIR := $(BUILD)/bench
BENCH_DESIGN := designs/fcam.json
BENCH_RUNNER := $(PYTHON) tb/run_bench.py --design $(BENCH_DESIGN)
BENCH_FILES := $(BENCH_DIR)/files.f
BENCH_BINARY := $(BENCH_DIR)/verilator/fcam_tb
BENCH_SOURCES := $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.sv)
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
