SIGNOFF ?= signoff
PYTHON ?= python3
CI_THREADS ?= 8
CI_LOGS := $(BUILD)/ci

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TILE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram7_128x64.lef
TILE_PLACED := $(BUILD)/fcam_tile/3_3_detail.def
TOP_NETLIST := $(BUILD)/fcam/1_synth.v

CI_STEPS := ci-function-tile ci-function-top ci-lock-1200 ci-bench-b1 ci-bench8 ci-flow-tile ci-placed-tile \
	ci-equivalence-tile ci-early-tile ci-early-top ci-pytest ci-floorplan

# every step runs, even after a failure, so one landing shows all that is broken
.PHONY: ci $(CI_STEPS)
ci:
	@mkdir -p $(CI_LOGS)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step FLOW_THREADS=$(CI_THREADS) > $(CI_LOGS)/$$step.log 2>&1; then \
	        verdict=PASS; passed=$$((passed + 1)); \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    echo "$$verdict $$step in $$(($$(date +%s) - start)) s ($(CI_LOGS)/$$step.log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# sources, design description, testbench, coverage and mutants
ci-function-tile:
	$(SIGNOFF) run signoff/fcam_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_LOGS)/function_tile

ci-function-top:
	$(SIGNOFF) run signoff/fcam.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_LOGS)/function_top

# the 1.2 GHz grade's configurations against the locked limits
ci-lock-1200:
	$(SIGNOFF) run signoff/fcam_tile_1200.toml --only lock -j $(CI_THREADS) --out $(CI_LOGS)/lock_tile_1200
	$(SIGNOFF) run signoff/fcam_1200.toml --only lock -j $(CI_THREADS) --out $(CI_LOGS)/lock_top_1200

# the stepping B1 bench on the patched RTL
ci-bench-b1:
	$(MAKE) --no-print-directory bench-b1-verilator BENCH_THREADS=$(CI_THREADS)

# both benches on the eight-tile derivative's RTL
ci-bench8:
	$(MAKE) --no-print-directory bench8-verilator bench8-b1-verilator BENCH_THREADS=$(CI_THREADS)

# tile through placement
ci-flow-tile:
	$(MAKE) --no-print-directory fcam_tile-detail

ci-placed-tile:
	@mkdir -p $(CI_LOGS)
	DESIGN=fcam_tile PLACED_DEF=$(TILE_PLACED) SDC_FILES=constraints/fcam_tile_func.sdc \
	$(call layout,checks/placed_design.tcl,$(CI_LOGS)/placed_tile.log); \
	status=$$?; grep -E '^(PASS|FAIL|Error)|passed' $(CI_LOGS)/placed_tile.log; exit $$status

ci-equivalence-tile:
	$(MAKE) --no-print-directory fcam_tile-lec

# constraints of each level before routing
ci-early-tile:
	$(SIGNOFF) run signoff/fcam_tile.toml --early $(TILE_PLACED) -j $(CI_THREADS) --out $(CI_LOGS)/early_tile

# the top's check reads the tile's views at every corner, so a clean checkout builds them first
ci-early-top:
	$(MAKE) --no-print-directory fcam_tile-abstract fcam-synth
	$(SIGNOFF) run signoff/fcam.toml --early $(TOP_NETLIST) -j $(CI_THREADS) --out $(CI_LOGS)/early_top

# own tests and checks
ci-pytest:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests

ci-floorplan:
	$(PYTHON) checks/floorplan_check.py --def $(TILE_PLACED) $(addprefix --lef ,$(TILE_LEFS)) --settings flow/fcam_tile.tcl
