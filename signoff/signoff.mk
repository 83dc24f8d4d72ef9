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

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory bench bench-b1 flow fcam_tile-gds fcam-gds fcam_tile-b1 fcam-b1 b1-synth
	@status=0; \
	for run in $(SIGNOFF_RUNS); do \
	    level=$${run%%:*}; step=$${run##*:}; \
	    $(SIGNOFF) run signoff/$$level.toml -D step=$$step -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$level-$$step.log 2>&1 || status=1; \
	    grep -E '^(FAIL|OPEN) |^        (fail|error) |^SIGNOFF ' $(SIGNOFF_LOGS)/$$level-$$step.log || { echo "FAIL $$level-$$step: no verdict"; status=1; }; \
	done; \
	for entry in $(SIGNOFF_CHECKS); do \
	    step=$${entry%%:*}; check=$${entry##*:}; \
	    if [ $$step = b1 ]; then vars="$(SIGNOFF_B1_VARS)"; else vars="$(SIGNOFF_A0_VARS)"; fi; \
	    if $(MAKE) --no-print-directory $$check $$vars > $(SIGNOFF_LOGS)/$$check-$$step.log 2>&1; then \
	        echo "PASS $$check ($$step)"; \
	    else \
	        echo "FAIL $$check ($$step, $(SIGNOFF_LOGS)/$$check-$$step.log)"; status=1; \
	    fi; \
	done; \
	exit $$status
