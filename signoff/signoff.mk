# whole sign-off: both levels built to GDS, the sign-off command on each, then the project's own checks
#   make signoff    from a clean checkout too; prints each level's open and failed items and each own check's verdict

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := $(BUILD)/signoff_logs

# own checks on the final layouts
SIGNOFF_CHECKS := checks-scan-tile checks-scan-top checks-reset checks-targets checks-floorplan checks-flat checks-drop
SIGNOFF_CHECK_VARS := CHECKS_TILE_DEF=$(BUILD)/fcam_tile/6_final.def CHECKS_TOP_DEF=$(BUILD)/fcam/6_final.def

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory bench flow fcam_tile-gds fcam-gds
	@status=0; \
	for level in fcam_tile fcam; do \
	    $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$$level.log 2>&1 || status=1; \
	    grep -E '^(FAIL|OPEN) |^        (fail|error) |^SIGNOFF ' $(SIGNOFF_LOGS)/$$level.log || { echo "FAIL $$level: no verdict"; status=1; }; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check $(SIGNOFF_CHECK_VARS) > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	        echo "PASS $$check"; \
	    else \
	        echo "FAIL $$check ($(SIGNOFF_LOGS)/$$check.log)"; status=1; \
	    fi; \
	done; \
	exit $$status
