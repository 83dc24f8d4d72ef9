RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_SRC     := model/murphi
MODEL_OUT     := $(BUILD)/model

comma := ,

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck \
               --set-capacity 1073741824 --pack-state off --colour off

COMMANDS_ONE_TILE := TILES=1 ENTRIES=2 SEARCHES=2 VALUES=3
RETIRE_AT_RESULT  := COMPARE_UNTIL_FREE=false ONE_RELEASE_PER_CYCLE=false

# $(call model_run,run,model,outcome,constants,edit)
# outcome is pass, or the error text that the run must report (no single quotes or commas)
# constants are NAME=VALUE pairs; edit is one sed expression applied to the rules
define model_run
	@set -e; \
	run=$(MODEL_OUT)/$(1); \
	cp $(MODEL_SRC)/$(2).m $$run.m; \
	for setting in $(4); do \
	  name=$${setting%%=*}; \
	  grep -q "^  $$name: " $$run.m || { echo "model $(1): no constant $$name in $(2).m" >&2; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $${setting#*=};/" $$run.m; \
	done; \
	if [ -n "$(5)" ]; then \
	  cp $$run.m $$run.before.m; \
	  sed -i '$(5)' $$run.m; \
	  if cmp -s $$run.m $$run.before.m; then echo "model $(1): edit matched nothing" >&2; exit 1; fi; \
	fi; \
	$(RUMUR) $(RUMUR_FLAGS) --output $$run.c $$run.m; \
	$(MODEL_CC) -O2 -mcx16 -o $$run $$run.c -lpthread; \
	start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_SECONDS) $$run > $$run.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "model $(1): no result within $(MODEL_SECONDS) s" >&2; exit 1; fi; \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $$run.log); \
	if [ -z "$$states" ]; then echo "model $(1): no state count in $$run.log" >&2; exit 1; fi; \
	if [ '$(3)' = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$run.log; then \
	    echo "model $(1): error found, trace in $$run.log" >&2; exit 1; \
	  fi; \
	  result="no error"; \
	else \
	  if ! grep -qF -- '$(3)' $$run.log; then \
	    echo "model $(1): expected error not reported, see $$run.log" >&2; exit 1; \
	  fi; \
	  result="expected error found"; \
	fi; \
	echo "model $(1): $$result, $$states states, $$seconds s" | tee -a $(MODEL_OUT)/summary.txt
endef

.PHONY: model model-tools

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "make model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "make model: C compiler $(MODEL_CC) not found" >&2; exit 1; }
	@mkdir -p $(MODEL_OUT)
	@rm -f $(MODEL_OUT)/summary.txt

# runs are in one recipe so that make -j never starts two verifiers at once
model: model-tools
	$(call model_run,commands_two_tiles,tile_commands,pass)
	$(call model_run,commands_one_tile,tile_commands,pass,$(COMMANDS_ONE_TILE))
	$(call model_run,pipeline_same_cycle_first,tile_pipeline,pass)
	$(call model_run,pipeline_read_first,tile_pipeline,pass,READ_FIRST=true)
	$(call model_run,pipeline_retire_at_result,tile_pipeline,pass,$(RETIRE_AT_RESULT))
	$(call model_run,pipeline_retire_at_result_read_first,tile_pipeline,pass,$(RETIRE_AT_RESULT) READ_FIRST=true)
	$(call model_run,negative_release_any_order,tile_commands,read-back misses a write issued before it,$(COMMANDS_ONE_TILE) RELEASE_OLDEST_FIRST=false)
	$(call model_run,negative_readback_torn,tile_commands,read-back mixes two writes,$(COMMANDS_ONE_TILE) READBACK_HOLDS_ENGINE=false)
	$(call model_run,negative_no_release,tile_commands,liveness property "everything drains" violated,$(COMMANDS_ONE_TILE),s/    tile\[t\].slot\[s\].state = RESULT_WRITTEN & !watched(t$(comma) s)/    false \& tile[t].slot[s].state = RESULT_WRITTEN/)
	$(call model_run,negative_result_not_written,tile_commands,invariant "no write lost or reordered" failed,$(COMMANDS_ONE_TILE),s/    tile\[t\].sram\[tile\[t\].slot\[s\].entry\] := tile\[t\].slot\[s\].value;/    tile[t].sram[tile[t].slot[s].entry] := tile[t].sram[tile[t].slot[s].entry];/)
	$(call model_run,negative_release_under_search,tile_commands,slot reused under a search that compared against it,$(COMMANDS_ONE_TILE),s/RESULT_WRITTEN & !watched(t$(comma) s)/RESULT_WRITTEN/)
	$(call model_run,negative_extra_credit,tile_commands,write with no free slot,$(COMMANDS_ONE_TILE) CREDITS=3)
	$(call model_run,negative_two_releases,tile_pipeline,credits match writes not yet released,ONE_RELEASE_PER_CYCLE=false)
	$(call model_run,negative_write_checks_heads_only,tile_pipeline,search result differs from the writes ordered before it,,s/if i < search_count\[p\] & search_queue\[p\]\[i\].here/if i = 0 \& i < search_count[p] \& search_queue[p][i].here/)
	$(call model_run,negative_read_first_ungated,tile_pipeline,search result differs from the writes ordered before it,READ_FIRST=true,s/t0_write.valid & !READ_FIRST & /t0_write.valid \& /)
	$(call model_run,negative_unread_row_wrong,tile_pipeline,invariant "memory holds every write once all are done" failed,,s/key_rows\[e3.row\]\[e\] := content_key(slot\[work\].command.content) = e3.row;/key_rows[e3.row][e] := true;/)
	$(call model_run,negative_slow_drain,tile_pipeline,requests still queued or slots held after DRAIN_LIMIT idle cycles,DRAIN_LIMIT=12)
