# whole sign-off: A0 and B1 of both levels built to GDS, the sign-off command on each, then the project's own checks
#   make signoff    from a clean checkout too; prints each run's open and failed items and each own check's verdict
#   SIGNOFF_FLAGS=--record   records each run's figures in runs/signoff.csv

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_logs

# the tile before the top, since the top's levels check reads the tile's run
SIGNOFF_RUNS := fcam_tile:a0 fcam:a0 fcam_tile:b1 fcam:b1

# own checks on the final layouts, each with the variables of its stepping
SIGNOFF_A0_VARS := CHECKS_STEP=a0 CHECKS_TILE_DEF=$(BUILD)/fcam_tile/6_final.def CHECKS_TOP_DEF=$(BUILD)/fcam/6_final.def
SIGNOFF_B1_VARS := CHECKS_STEP=b1 CHECKS_TILE_DEF=$(BUILD)/fcam_tile_b1/6_final.def CHECKS_TOP_DEF=$(BUILD)/fcam_b1/6_final.def
SIGNOFF_CHECKS := a0:checks-scan-tile a0:checks-scan-top a0:checks-reset a0:checks-targets a0:checks-floorplan \
	a0:checks-flat a0:checks-drop b1:checks-scan-tile b1:checks-scan-top b1:checks-reset b1:checks-flat b1:checks-drop \
	b1:checks-spares b1:checks-xor b1:b1-lec-tile b1:b1-lec-top

# shell functions of the sign-off targets: 'run LOG ARGUMENTS' runs the sign-off command and prints its verdict lines,
# 'check LOG LABEL TARGET VARIABLES' runs one own check and prints its verdict; either sets status on a failure
SIGNOFF_SHELL = status=0; \
	run() { log=$(SIGNOFF_LOGS)/$$1.log; shift; $(SIGNOFF) run "$$@" > $$log 2>&1 || status=1; \
	    grep -E '^(FAIL|OPEN) |^        (fail|error) |^SIGNOFF ' $$log || { echo "FAIL $$log: no verdict"; status=1; }; }; \
	check() { log=$(SIGNOFF_LOGS)/$$1.log; label=$$2; shift 2; \
	    if $(MAKE) --no-print-directory "$$@" > $$log 2>&1; then echo "PASS $$label"; else echo "FAIL $$label ($$log)"; status=1; fi; }

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory bench bench-b1 flow fcam_tile-gds fcam-gds fcam_tile-b1 fcam-b1 b1-synth
	@$(SIGNOFF_SHELL); \
	for entry in $(SIGNOFF_RUNS); do \
	    level=$${entry%%:*}; step=$${entry##*:}; \
	    run $$level-$$step signoff/$$level.toml -D step=$$step -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	done; \
	for entry in $(SIGNOFF_CHECKS); do \
	    step=$${entry%%:*}; name=$${entry##*:}; \
	    if [ $$step = b1 ]; then vars="$(SIGNOFF_B1_VARS)"; else vars="$(SIGNOFF_A0_VARS)"; fi; \
	    check $$name-$$step "$$name ($$step)" $$name $$vars; \
	done; \
	exit $$status

# the eight-tile derivative fcam8, A0 and B1, on the released tile of each stepping
#   make signoff-fcam8   from a clean checkout too: the tiles as make signoff builds them, the derivative to GDS and its
#                        B1, the tiles' own runs (never recorded here, which keeps the tile's records of the six-tile
#                        release), the derivative's runs, the tile's drop on the derivative's landings, then the
#                        derivative's own checks and the B1 equivalence proof of its top
SIGNOFF8_TILE_FLAGS ?= $(filter-out --record,$(SIGNOFF_FLAGS))
# no, where make signoff has just run the tiles' sign-off on the same checkout
SIGNOFF8_TILE_RUNS ?= yes
SIGNOFF8_COMMON_VARS := CHECKS_TOP_LEVEL=fcam8 CHECKS_DIR=$(BUILD)/checks8 \
	CHECKS_WORKLOAD_LOG=$(BUILD)/bench8/logs/verilator_testworkload.log
SIGNOFF8_A0_VARS := $(SIGNOFF8_COMMON_VARS) CHECKS_STEP=a0 CHECKS_DESIGN=designs/fcam8.json \
	CHECKS_TILE_DEF=$(BUILD)/fcam_tile/6_final.def CHECKS_TOP_DEF=$(BUILD)/fcam8/6_final.def \
	DROP_TILE_OUT=$(BUILD)/signoff/fcam8_tile-drop-a0
SIGNOFF8_B1_VARS := $(SIGNOFF8_COMMON_VARS) CHECKS_STEP=b1 CHECKS_DESIGN=designs/fcam8_b1.json \
	CHECKS_TILE_DEF=$(BUILD)/fcam_tile_b1/6_final.def CHECKS_TOP_DEF=$(BUILD)/fcam8_b1/6_final.def \
	DROP_TILE_OUT=$(BUILD)/signoff/fcam8_tile-drop-b1
SIGNOFF8_CHECKS := a0:checks-scan-top a0:checks-reset a0:checks-targets a0:checks-flat a0:checks-drop \
	b1:checks-scan-top b1:checks-reset b1:checks-flat b1:checks-drop b1:checks-spares b1:checks-xor b1:fcam8-b1-lec

.PHONY: signoff-fcam8
signoff-fcam8:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory bench8 bench8-b1 fcam_tile-gds fcam_tile-b1 fcam8-gds fcam8-eco-timing fcam8-cells \
	    fcam8-b1 fcam8-b1-synth
	@$(SIGNOFF_SHELL); \
	for step in a0 b1; do \
	    if [ $(SIGNOFF8_TILE_RUNS) = yes ]; then \
	        run fcam_tile-$$step signoff/fcam_tile.toml -D step=$$step -j $(SIGNOFF_JOBS) $(SIGNOFF8_TILE_FLAGS); \
	    fi; \
	    run fcam8-$$step signoff/fcam8.toml -D step=$$step -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	    run fcam8_tile-drop-$$step signoff/fcam_tile.toml -D step=$$step -D feed=fcam8_tile --only power,ir \
	        -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fcam8_tile-drop-$$step; \
	done; \
	for entry in $(SIGNOFF8_CHECKS); do \
	    step=$${entry%%:*}; name=$${entry##*:}; \
	    if [ $$step = b1 ]; then vars="$(SIGNOFF8_B1_VARS)"; else vars="$(SIGNOFF8_A0_VARS)"; fi; \
	    check fcam8-$$name-$$step "$$name (fcam8 $$step)" $$name $$vars; \
	done; \
	exit $$status

# the 1.2 GHz speed grade, A0 and B1 of both levels
#   make signoff-1200   from a clean checkout too: the released six-tile A0 layouts, which the drop-in comparison
#                       reads, the grade's levels to GDS and B1, its four sign-off runs, then its own checks and both
#                       B1 equivalence proofs
# the grade's workload run at its own clock period, for the targets check, beside the released benches
$(eval $(call bench_rules,bench1200,$(BUILD)/bench1200,designs/fcam_1200.json,fcam_tb,$(wildcard rtl/*/*.sv)))

SIGNOFF1200_RUNS := fcam_tile_1200:a0 fcam_1200:a0 fcam_tile_1200:b1 fcam_1200:b1
SIGNOFF1200_COMMON_VARS := CHECKS_TOP_LEVEL=fcam_1200 CHECKS_TILE_LEVEL=fcam_tile_1200 CHECKS_CONSTRAINTS=fcam_1200 \
	CHECKS_DIR=$(BUILD)/checks1200 CHECKS_WORKLOAD_LOG=$(BUILD)/bench1200/logs/verilator_testworkload.log
SIGNOFF1200_A0_VARS := $(SIGNOFF1200_COMMON_VARS) CHECKS_STEP=a0 CHECKS_DESIGN=designs/fcam_1200.json \
	CHECKS_TILE_DEF=$(BUILD)/fcam_tile_1200/6_final.def CHECKS_TOP_DEF=$(BUILD)/fcam_1200/6_final.def
SIGNOFF1200_B1_VARS := $(SIGNOFF1200_COMMON_VARS) CHECKS_STEP=b1 CHECKS_DESIGN=designs/fcam_1200_b1.json \
	CHECKS_TILE_DEF=$(BUILD)/fcam_tile_1200_b1/6_final.def CHECKS_TOP_DEF=$(BUILD)/fcam_1200_b1/6_final.def
SIGNOFF1200_CHECKS := a0:checks-scan-tile a0:checks-scan-top a0:checks-reset a0:checks-targets a0:checks-floorplan \
	a0:checks-dropin a0:checks-flat a0:checks-drop b1:checks-scan-tile b1:checks-scan-top b1:checks-reset b1:checks-flat \
	b1:checks-drop b1:checks-spares b1:checks-xor b1:fcam_1200-b1-lec-tile b1:fcam_1200-b1-lec-top

.PHONY: signoff-1200
signoff-1200:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory fcam_tile-gds fcam-gds flow-1200 fcam_tile_1200-b1 fcam_1200-b1 fcam_1200-b1-synth \
	    fcam_1200-b1-timing
	$(MAKE) --no-print-directory bench1200-verilator BENCH_ONLY=workload
	@$(SIGNOFF_SHELL); \
	for entry in $(SIGNOFF1200_RUNS); do \
	    level=$${entry%%:*}; step=$${entry##*:}; \
	    run $$level-$$step signoff/$$level.toml -D step=$$step -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	done; \
	for entry in $(SIGNOFF1200_CHECKS); do \
	    step=$${entry%%:*}; name=$${entry##*:}; \
	    if [ $$step = b1 ]; then vars="$(SIGNOFF1200_B1_VARS)"; else vars="$(SIGNOFF1200_A0_VARS)"; fi; \
	    check fcam_1200-$$name-$$step "$$name (fcam_1200 $$step)" $$name $$vars; \
	done; \
	exit $$status
