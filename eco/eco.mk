# stepping B1: the RTL with the two changes applied in order, and the metal-only ECOs on the routed A0 databases
#   make b1-rtl     the patched copy of the RTL in build/b1/rtl

B1_PATCHES := eco/b1_read_first.patch eco/b1_port_order.patch
B1_DIR := $(BUILD)/b1

.PHONY: b1-rtl
b1-rtl: $(B1_DIR)/rtl.stamp

$(B1_DIR)/rtl.stamp: $(wildcard rtl/*/*.sv) $(B1_PATCHES)
	rm -rf $(B1_DIR)/rtl
	mkdir -p $(B1_DIR)
	cp -r rtl $(B1_DIR)/rtl
	for patch in $(B1_PATCHES); do patch -d $(B1_DIR) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; done
	touch $@

# tile: read-first on the routed A0 tile, its GDS and the views that the B1 top reads
#   make fcam_tile-b1        the B1 tile database, DEF and GDS in build/fcam_tile_b1
#   make fcam-b1             the B1 top from the A0 top and the B1 tile, in build/fcam_b1
#   make fcam8-b1            the same for the eight-tile derivative, in build/fcam8_b1
#   make fcam_tile_1200-b1 fcam_1200-b1   the same for the 1.2 GHz grade, in build/fcam_tile_1200_b1 and build/fcam_1200_b1
B1_TILE := $(BUILD)/fcam_tile_b1
B1_TOP := $(BUILD)/fcam_b1
B1_SCRIPTS := flow/b1_eco.tcl flow/open_corners.tcl $(FLOW_COMMON)

# $(call b1_tile_rules,LEVEL,B1 FOLDER)
define b1_tile_rules
$(2)/7_1_read_first.odb: $(BUILD)/$(1)/6_final.gds flow/b1_read_first.tcl $(B1_SCRIPTS) flow/$(1).tcl $(FLOW_SETTINGS_$(1)) $(FLOW_TILE_LATE_$(1))
	@mkdir -p $$(@D)
	CORNER=slow B1_CHANGE=read_first DESIGN=$(1) BUILD_DIR=$(2) STAGE_IN=$(BUILD)/$(1)/6_final.odb \
	STAGE_OUT=7_1_read_first $$(call layout,flow/b1_read_first.tcl,$(2)/7_1_read_first.log)

$(2)/6_final.gds: $(2)/7_1_read_first.odb flow/stream.py
	cp $(2)/7_1_read_first.odb $(2)/6_final.odb
	cp $(2)/7_1_read_first.def $(2)/6_final.def
	$(PYTHON) flow/stream.py --def $(2)/6_final.def --out $$@ --design fcam_tile \
		--lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(addprefix --lef ,$(FLOW_TILE_LEFS)) \
		$(addprefix --gds ,$(FLOW_KIT_GDS)) > $(2)/6_1_gds.log 2>&1

$(2)/fcam_tile.lef: $(2)/7_1_read_first.odb flow/abstract.tcl
	DESIGN=$(1) BUILD_DIR=$(2) STAGE_IN=$$< STAGE_OUT=6_3_abstract \
	$$(call layout,flow/abstract.tcl,$(2)/6_3_abstract.log)

# one corner a session, as for A0
$(2)/fcam_tile_routed_%.lib: $(2)/7_1_read_first.odb flow/timing_model_routed.tcl $(FLOW_SDC_$(1))
	CORNER=$$* DESIGN=$(1) BUILD_DIR=$(2) STAGE_IN=$$< STAGE_IN_SPEF=7_1_read_first.spef \
	$$(call layout,flow/timing_model_routed.tcl,$(2)/6_2_timing_$$*.log)

.PHONY: $(1)-b1 $(1)-b1-views
$(1)-b1: $(2)/6_final.gds
$(1)-b1-views: $(2)/fcam_tile.lef $(foreach corner,$(TILE_CORNERS),$(2)/fcam_tile_routed_$(corner).lib)

# the patched RTL synthesized, for the equivalence check of the B1 layout
$(2)/1_synth.v: $(B1_DIR)/rtl.stamp tools/synth.tcl flow/kit.tcl flow/$(1).tcl $(FLOW_SETTINGS_$(1)) $(FLOW_SDC_$(1))
	@mkdir -p $$(@D)
	rm -rf $(2)/1_synth_stages
	RTL_ROOT=$(B1_DIR)/rtl BUILD_DIR=$(2) $$(call synthesize,$(1),$$@,$(2)/1_synth_stages,$(2)/1_synth.log)

# the ECO keeps A0's register instances, so the A0 stages name them for the B1 stages' register map
$(2)/lec.json: $(2)/6_final.gds $(2)/1_synth.v $(BUILD)/$(1)/1_synth.v tools/lec.tcl tools/lec_netlist.tcl tools/lec_hints.py
	export RTL_ROOT=$(B1_DIR)/rtl LEC_RESETS=rst_n && $$(call prove,$(1),$(2)/6_final.odb,$(2)/1_synth_stages,$(2)/lec,$(BUILD)/$(1)/1_synth_stages)
	cp $(2)/lec/report.json $$@

# slack of the B1 database on its extracted wires, one corner a session
$(2)/7_1_read_first_timing_%.rpt: $(2)/7_1_read_first.odb flow/route_timing.tcl
	CORNER=$$* DESIGN=$(1) BUILD_DIR=$(2) STAGE_IN=$$< STAGE_OUT=7_1_read_first \
	$$(call layout,flow/route_timing.tcl,$(2)/7_1_read_first_timing_$$*.log)
endef

$(eval $(call b1_tile_rules,fcam_tile,$(B1_TILE)))

# top: read-first, then the alternating port order, on the routed A0 top with the B1 tile's views
B1_TILE_VIEWS = $(1)/fcam_tile.lef $(foreach corner,$(TILE_CORNERS),$(1)/fcam_tile_routed_$(corner).lib)
B1_TOP_VIEWS := $(call B1_TILE_VIEWS,$(B1_TILE))

# $(call b1_top_rules,LEVEL,B1 FOLDER[,B1 TILE FOLDER])
define b1_top_rules
$(2)/7_1_read_first.odb: $(BUILD)/$(1)/6_final.gds $(call B1_TILE_VIEWS,$(or $(3),$(B1_TILE))) flow/b1_read_first.tcl $(B1_SCRIPTS) flow/$(1).tcl $(FLOW_SETTINGS_$(1)) flow/fcam_route.tcl $(FLOW_ROUTE_SETTINGS_$(1))
	@mkdir -p $$(@D)
	CORNER=slow B1_CHANGE=read_first DESIGN=$(1) BUILD_DIR=$(2) TILE_VIEWS=$(or $(3),$(B1_TILE)) STAGE_IN=$(BUILD)/$(1)/6_final.odb \
	STAGE_OUT=7_1_read_first $$(call layout,flow/b1_read_first.tcl,$(2)/7_1_read_first.log)

$(2)/7_2_port_order.odb: $(2)/7_1_read_first.odb flow/b1_port_order.tcl
	CORNER=slow B1_CHANGE=port_order DESIGN=$(1) BUILD_DIR=$(2) TILE_VIEWS=$(or $(3),$(B1_TILE)) STAGE_IN=$$< \
	STAGE_OUT=7_2_port_order $$(call layout,flow/b1_port_order.tcl,$(2)/7_2_port_order.log)

$(2)/6_final.gds: $(2)/7_2_port_order.odb $(or $(3),$(B1_TILE))/6_final.gds flow/stream.py
	cp $(2)/7_2_port_order.odb $(2)/6_final.odb
	cp $(2)/7_2_port_order.def $(2)/6_final.def
	$(PYTHON) flow/stream.py --def $(2)/6_final.def --out $$@ --design fcam \
		--lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(addprefix --lef ,$(FLOW_CELL_LEFS) $(or $(3),$(B1_TILE))/fcam_tile.lef) \
		$(addprefix --gds ,$(FLOW_KIT_GDS) $(or $(3),$(B1_TILE))/6_final.gds) > $(2)/6_1_gds.log 2>&1

.PHONY: $(1)-b1
$(1)-b1: $(2)/6_final.gds

# the patched RTL synthesized, for the equivalence check of the B1 layout
$(2)/1_synth.v: $(B1_DIR)/rtl.stamp tools/synth.tcl flow/kit.tcl flow/$(1).tcl $(FLOW_SETTINGS_$(1)) $(FLOW_SDC_$(1)) $(BUILD)/$(FLOW_TILE_$(1))/fcam_tile_slow.lib
	@mkdir -p $$(@D)
	rm -rf $(2)/1_synth_stages
	RTL_ROOT=$(B1_DIR)/rtl BUILD_DIR=$(2) $$(call synthesize,$(1),$$@,$(2)/1_synth_stages,$(2)/1_synth.log)

# the top's changed registers both have a reset, so it is proved from any power-up state, as A0 is
# the ECO keeps A0's register instances, so the A0 stages name them for the B1 stages' register map
$(2)/lec.json: $(2)/6_final.gds $(2)/1_synth.v $(BUILD)/$(1)/1_synth.v tools/lec.tcl tools/lec_netlist.tcl tools/lec_hints.py
	export RTL_ROOT=$(B1_DIR)/rtl LEC_RESETS= && $$(call prove,$(1),$(2)/6_final.odb,$(2)/1_synth_stages,$(2)/lec,$(BUILD)/$(1)/1_synth_stages)
	cp $(2)/lec/report.json $$@

# slack of the B1 database on its extracted wires, one corner a session
$(2)/7_2_port_order_timing_%.rpt: $(2)/7_2_port_order.odb flow/route_timing.tcl
	CORNER=$$* DESIGN=$(1) BUILD_DIR=$(2) TILE_VIEWS=$(or $(3),$(B1_TILE)) STAGE_IN=$$< STAGE_OUT=7_2_port_order \
	$$(call layout,flow/route_timing.tcl,$(2)/7_2_port_order_timing_$$*.log)
endef

B1_TOP8 := $(BUILD)/fcam8_b1
$(eval $(call b1_top_rules,fcam,$(B1_TOP)))
$(eval $(call b1_top_rules,fcam8,$(B1_TOP8)))

# the 1.2 GHz grade
B1_TILE_1200 := $(BUILD)/fcam_tile_1200_b1
B1_TOP_1200 := $(BUILD)/fcam_1200_b1
$(eval $(call b1_tile_rules,fcam_tile_1200,$(B1_TILE_1200)))
$(eval $(call b1_top_rules,fcam_1200,$(B1_TOP_1200),$(B1_TILE_1200)))

# equivalence of each B1 layout's netlist with the patched RTL
#   make b1-lec     the six-tile engine's tile and top
.PHONY: b1-synth b1-lec b1-lec-tile b1-lec-top fcam8-b1-synth fcam8-b1-lec fcam8-b1-timing
b1-synth: $(B1_TILE)/1_synth.v $(B1_TOP)/1_synth.v
b1-lec-tile: $(B1_TILE)/lec.json
b1-lec-top: $(B1_TOP)/lec.json
b1-lec: b1-lec-tile b1-lec-top
fcam8-b1-synth: $(B1_TOP8)/1_synth.v
fcam8-b1-lec: $(B1_TOP8)/lec.json
fcam8-b1-timing: $(foreach corner,$(REPAIR_CORNERS),$(B1_TOP8)/7_2_port_order_timing_$(corner).rpt)

# hand-off views of both B1 levels
$(eval $(call handoff_rules,b1,fcam_tile,$(B1_TILE),$(B1_TILE)/6_final.odb,7_1_read_first.spef))
$(eval $(call handoff_rules,b1,fcam,$(B1_TOP),$(B1_TOP)/6_final.odb,7_2_port_order.spef,TILE_VIEWS=$(B1_TILE)))
$(eval $(call handoff_rules,b1,fcam8,$(B1_TOP8),$(B1_TOP8)/6_final.odb,7_2_port_order.spef,TILE_VIEWS=$(B1_TILE)))

# the 1.2 GHz grade's B1 proofs, timing and hand-off views
.PHONY: fcam_1200-b1-synth fcam_1200-b1-lec-tile fcam_1200-b1-lec-top fcam_1200-b1-timing
fcam_1200-b1-synth: $(B1_TILE_1200)/1_synth.v $(B1_TOP_1200)/1_synth.v
fcam_1200-b1-lec-tile: $(B1_TILE_1200)/lec.json
fcam_1200-b1-lec-top: $(B1_TOP_1200)/lec.json
fcam_1200-b1-timing: $(foreach corner,$(REPAIR_CORNERS),$(B1_TILE_1200)/7_1_read_first_timing_$(corner).rpt $(B1_TOP_1200)/7_2_port_order_timing_$(corner).rpt)
$(eval $(call handoff_rules,b1,fcam_tile_1200,$(B1_TILE_1200),$(B1_TILE_1200)/6_final.odb,7_1_read_first.spef))
$(eval $(call handoff_rules,b1,fcam_1200,$(B1_TOP_1200),$(B1_TOP_1200)/6_final.odb,7_2_port_order.spef,TILE_VIEWS=$(B1_TILE_1200)))

.PHONY: b1-timing
b1-timing: $(foreach corner,$(REPAIR_CORNERS),$(B1_TILE)/7_1_read_first_timing_$(corner).rpt $(B1_TOP)/7_2_port_order_timing_$(corner).rpt)
