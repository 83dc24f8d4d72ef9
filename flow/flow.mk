FLOW_COMMON := flow/open.tcl flow/kit.tcl flow/sdc.tcl $(LAYOUT_SETTINGS)

FLOW_TILE_RTL := $(sort $(wildcard rtl/lib/*.sv rtl/tile/*.sv))
FLOW_TOP_RTL  := $(sort $(wildcard rtl/lib/*.sv rtl/top/*.sv))

# the levels: the tile and the six-tile engine at 1.1 GHz, the eight-tile derivative fcam8 on the same tile, and the
# 1.2 GHz speed grade, a tile and a six-tile top of their own
# a level's settings file may source another level's, which its stages then count among their inputs
FLOW_TILE_LEVELS := fcam_tile fcam_tile_1200
FLOW_TOP_LEVELS := fcam fcam8 fcam_1200
FLOW_SETTINGS_fcam8 := flow/fcam.tcl
FLOW_SETTINGS_fcam_1200 := flow/fcam.tcl
FLOW_SETTINGS_fcam_tile_1200 := flow/fcam_tile.tcl
# the derivative's and the grade's modules are the engine's and the tile's
FLOW_MODULE_fcam8 := fcam
FLOW_MODULE_fcam_1200 := fcam
FLOW_MODULE_fcam_tile_1200 := fcam_tile
# the tile level under each top
FLOW_TILE_fcam := fcam_tile
FLOW_TILE_fcam8 := fcam_tile
FLOW_TILE_fcam_1200 := fcam_tile_1200
# functional constraints of each level, with the clock period
FLOW_SDC_fcam_tile := constraints/fcam_tile.sdc constraints/fcam_tile_func.sdc
FLOW_SDC_fcam_tile_1200 := constraints/fcam_tile.sdc constraints/fcam_tile_1200_func.sdc
FLOW_SDC_fcam := constraints/fcam.sdc constraints/fcam_func.sdc
FLOW_SDC_fcam8 := $(FLOW_SDC_fcam)
FLOW_SDC_fcam_1200 := constraints/fcam.sdc constraints/fcam_1200_func.sdc
FLOW_TILE_SDC := $(FLOW_SDC_fcam_tile)
# settings of the grade's later stages, beside the engine's
FLOW_ROUTE_SETTINGS_fcam_tile_1200 := flow/fcam_tile_1200_route.tcl
FLOW_ROUTE_SETTINGS_fcam_1200 := flow/fcam_1200_route.tcl
# the grade's top takes its pins from the released floorplan
FLOW_FLOORPLAN_INPUTS_fcam_1200 = $(BUILD)/fcam/2_1_floorplan.def
# the grade's ECO repairs setup at the slow corner and hold at the fast one in one session
FLOW_ECO_SESSION_fcam_tile_1200 := SESSION_CORNERS="slow fast"
FLOW_ECO_SESSION_fcam_1200 := SESSION_CORNERS="slow fast"
FLOW_TOP_SDC := $(FLOW_SDC_fcam)

.PHONY: flow FORCE
flow: fcam_tile-detail fcam_tile-clock fcam_tile-grt fcam_tile-route fcam_tile-eco fcam_tile-eco-timing fcam_tile-cells \
	fcam_tile-gds fcam-detail fcam-clock fcam-grt fcam-grt-timing fcam-route fcam-eco fcam-eco-timing fcam-cells fcam-gds

# hash stamps: a stamp is rewritten, and its stage run again, only when the content of an input changes
# $(call stamp,STAMP,INPUTS)
stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# $(call synthesis_rules,LEVEL,SOURCES,CONSTRAINTS)
define synthesis_rules
$(BUILD)/$(1)/1_synth.sum: $(filter $(BUILD)/%,$(2)) FORCE
	@$$(call stamp,$$@,tools/synth.tcl flow/kit.tcl flow/$(1).tcl $(FLOW_SETTINGS_$(1)) $(2) $(3))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	rm -rf $(BUILD)/$(1)/1_synth_stages
	BUILD_DIR=$(BUILD)/$(1) $$(call synthesize,$(1),$$@,$(BUILD)/$(1)/1_synth_stages,$(BUILD)/$(1)/1_synth.log)

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/1_synth.v
endef

# $(call stage_rules,LEVEL,STEP,STAGE,PREVIOUS,SCRIPTS)
define stage_rules
$(BUILD)/$(1)/$(2)_$(3).sum: $(4) FORCE
	@$$(call stamp,$$@,$(5) flow/$(1).tcl $(FLOW_SETTINGS_$(1)) $(FLOW_COMMON) $(FLOW_SDC_$(1)) $(4))

$(BUILD)/$(1)/$(2)_$(3).odb: $(BUILD)/$(1)/$(2)_$(3).sum
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_OUT=$(2)_$(3) \
	$(if $(filter %.v,$(4)),NETLIST=$(4),STAGE_IN=$(4)) \
	$$(call layout,$(firstword $(5)),$(BUILD)/$(1)/$(2)_$(3).log)

.PHONY: $(1)-$(3)
$(1)-$(3): $(BUILD)/$(1)/$(2)_$(3).odb
endef

# $(call placement_rules,LEVEL,FLOORPLAN AND ITS INPUTS,GRID)
define placement_rules
$(call stage_rules,$(1),2_1,floorplan,$(BUILD)/$(1)/1_synth.v,$(2) flow/scan.tcl)
$(call stage_rules,$(1),2_2,taps,$(BUILD)/$(1)/2_1_floorplan.odb,flow/taps.tcl)
$(call stage_rules,$(1),2_3,pdn,$(BUILD)/$(1)/2_2_taps.odb,$(3))
$(call stage_rules,$(1),3_1,place,$(BUILD)/$(1)/2_3_pdn.odb,flow/place.tcl flow/scan.tcl)
$(call stage_rules,$(1),3_2,spares,$(BUILD)/$(1)/3_1_place.odb,flow/spares.tcl flow/scan.tcl)
$(call stage_rules,$(1),3_3,detail,$(BUILD)/$(1)/3_2_spares.odb,flow/detail.tcl)
endef

# views of the placed tile for the top: the abstract, and a timing model for each corner
# each corner has a session of its own, since a session with several gives every view the slow clock-to-output
# a tile level's views keep the module's name, fcam_tile, in the level's own folder
TILE_CORNERS := slow typical fast
REPAIR_CORNERS := slow fast

# $(call tile_placement_rules,LEVEL)
define tile_placement_rules
$(call synthesis_rules,$(1),$(FLOW_TILE_RTL),$(FLOW_SDC_$(1)))
$(call placement_rules,$(1),flow/floorplan.tcl,flow/pdn.tcl)

$(BUILD)/$(1)/3_4_abstract.sum: $(BUILD)/$(1)/3_3_detail.odb FORCE
	@$$(call stamp,$$@,flow/abstract.tcl flow/$(1).tcl $(FLOW_SETTINGS_$(1)) $(FLOW_COMMON) $$<)

$(BUILD)/$(1)/fcam_tile.lef: $(BUILD)/$(1)/3_4_abstract.sum
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_IN=$(BUILD)/$(1)/3_3_detail.odb STAGE_OUT=3_4_abstract \
	$$(call layout,flow/abstract.tcl,$(BUILD)/$(1)/3_4_abstract.log)

.PHONY: $(1)-abstract
$(1)-abstract: $(BUILD)/$(1)/fcam_tile.lef $(foreach corner,$(TILE_CORNERS),$(BUILD)/$(1)/fcam_tile_$(corner).lib)
endef

# $(call timing_view_rules,LEVEL,CORNER)
define timing_view_rules
$(BUILD)/$(1)/3_4_timing_$(2).sum: $(BUILD)/$(1)/3_3_detail.odb FORCE
	@$$(call stamp,$$@,flow/timing_model.tcl flow/$(1).tcl $(FLOW_SETTINGS_$(1)) $(FLOW_COMMON) $(FLOW_SDC_$(1)) $$<)

$(BUILD)/$(1)/fcam_tile_$(2).lib: $(BUILD)/$(1)/3_4_timing_$(2).sum
	CORNER=$(2) DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_IN=$(BUILD)/$(1)/3_3_detail.odb \
	$$(call layout,flow/timing_model.tcl,$(BUILD)/$(1)/3_4_timing_$(2).log)
endef

$(foreach level,$(FLOW_TILE_LEVELS),$(eval $(call tile_placement_rules,$(level))))
$(foreach level,$(FLOW_TILE_LEVELS),$(foreach corner,$(TILE_CORNERS),$(eval $(call timing_view_rules,$(level),$(corner)))))

# $(call top_placement_rules,LEVEL)
define top_placement_rules
$(call synthesis_rules,$(1),$(FLOW_TOP_RTL) $(BUILD)/$(FLOW_TILE_$(1))/fcam_tile_slow.lib,$(FLOW_SDC_$(1)))
$(call placement_rules,$(1),flow/floorplan_top.tcl $(BUILD)/$(FLOW_TILE_$(1))/fcam_tile.lef $(FLOW_FLOORPLAN_INPUTS_$(1)),flow/pdn_top.tcl)
$(BUILD)/$(1)/2_1_floorplan.sum: $(BUILD)/$(FLOW_TILE_$(1))/fcam_tile.lef
endef

$(foreach level,$(FLOW_TOP_LEVELS),$(eval $(call top_placement_rules,$(level))))

# the grade's pins are those of the released floorplan
$(BUILD)/fcam_1200/2_1_floorplan.sum: $(BUILD)/fcam/2_1_floorplan.odb

# clock tree and global route of the tile, with repair after each, then detailed route and fill
# $(call tile_route_rules,LEVEL)
define tile_route_rules
$(call stage_rules,$(1),4_1,cts,$(BUILD)/$(1)/3_3_detail.odb,flow/cts.tcl flow/scan.tcl flow/scan_order.tcl $(FLOW_TILE_LATE_$(1)))
$(call stage_rules,$(1),4_2,grt,$(BUILD)/$(1)/4_1_cts.odb,flow/global_route.tcl $(FLOW_TILE_LATE_$(1)))
$(call stage_rules,$(1),5_1,route,$(BUILD)/$(1)/4_2_grt.odb,flow/detail_route.tcl $(FLOW_TILE_LATE_$(1)))
endef

$(foreach level,$(FLOW_TILE_LEVELS),$(eval FLOW_TILE_LATE_$(level) := flow/open_corners.tcl flow/fcam_tile_route.tcl \
	$(FLOW_ROUTE_SETTINGS_$(level)) $(FLOW_SDC_$(level))))
$(foreach level,$(FLOW_TILE_LEVELS),$(eval $(call tile_route_rules,$(level))))
FLOW_TILE_LATE := $(FLOW_TILE_LATE_fcam_tile)

# hold repair on the extracted wires of the routed database, with its edits routed again
# $(call eco_rules,LEVEL,SCRIPTS)
define eco_rules
$(BUILD)/$(1)/5_2_eco.sum: $(BUILD)/$(1)/5_1_route.odb FORCE
	@$$(call stamp,$$@,flow/eco.tcl $(2) flow/$(1).tcl $(FLOW_SETTINGS_$(1)) $(FLOW_COMMON) $(FLOW_SDC_$(1)) $(BUILD)/$(1)/5_1_route.odb $(BUILD)/$(1)/5_1_route.spef)

$(BUILD)/$(1)/5_2_eco.odb: $(BUILD)/$(1)/5_2_eco.sum
	CORNER=fast $(FLOW_ECO_SESSION_$(1)) DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_IN=$(BUILD)/$(1)/5_1_route.odb STAGE_IN_SPEF=5_1_route.spef \
	STAGE_OUT=5_2_eco $$(call layout,flow/eco.tcl,$(BUILD)/$(1)/5_2_eco.log)

.PHONY: $(1)-eco
$(1)-eco: $(BUILD)/$(1)/5_2_eco.odb

# slack on the extracted wires of the final database, one corner a session
$(BUILD)/$(1)/5_2_eco_timing_%.rpt: $(BUILD)/$(1)/5_2_eco.odb flow/route_timing.tcl flow/$(1).tcl $(2) $(FLOW_COMMON)
	CORNER=$$* DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_IN=$$< STAGE_OUT=5_2_eco \
	$$(call layout,flow/route_timing.tcl,$(BUILD)/$(1)/5_2_eco_timing_$$*.log)

.PHONY: $(1)-eco-timing
$(1)-eco-timing: $(foreach corner,$(REPAIR_CORNERS),$(BUILD)/$(1)/5_2_eco_timing_$(corner).rpt)

# placed cells of the final database by class, hold and repair cells by the pins that they serve
$(BUILD)/$(1)/5_2_eco_cell_classes.rpt: $(BUILD)/$(1)/5_2_eco.odb $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/3_3_detail.odb \
		flow/cell_classes.tcl flow/$(1).tcl $(2) $(FLOW_COMMON)
	CORNER=fast DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_IN=$$< STAGE_IN_SPEF=5_2_eco.spef STAGE_OUT=5_2_eco \
	$$(call layout,flow/cell_classes.tcl,$(BUILD)/$(1)/5_2_eco_cell_classes.log)

.PHONY: $(1)-cells
$(1)-cells: $(BUILD)/$(1)/5_2_eco_cell_classes.rpt
endef

$(foreach level,$(FLOW_TILE_LEVELS),$(eval $(call eco_rules,$(level),$(FLOW_TILE_LATE_$(level)))))

# clock arrivals and slack of the tree, one corner a session
# $(call tile_clock_rules,LEVEL)
define tile_clock_rules
$(BUILD)/$(1)/4_1_cts_clock_%.rpt: $(BUILD)/$(1)/4_1_cts.odb flow/clock_report.tcl flow/$(1).tcl $(FLOW_SETTINGS_$(1)) $(FLOW_TILE_LATE_$(1)) $(FLOW_COMMON)
	CORNER=$$* DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_IN=$$< STAGE_OUT=4_1_cts \
	$$(call layout,flow/clock_report.tcl,$(BUILD)/$(1)/4_1_cts_clock_$$*.log)

.PHONY: $(1)-clock
$(1)-clock: $(foreach corner,$(REPAIR_CORNERS),$(BUILD)/$(1)/4_1_cts_clock_$(corner).rpt)
endef

$(foreach level,$(FLOW_TILE_LEVELS),$(eval $(call tile_clock_rules,$(level))))

# equivalence of the placed netlist with the RTL
# $(call equivalence_rules,LEVEL)
define equivalence_rules
$(BUILD)/$(1)/3_3_detail.lec.json: $(BUILD)/$(1)/3_3_detail.odb tools/lec.tcl tools/lec_netlist.tcl flow/$(1).tcl
	$$(call prove,$(1),$$<,$(BUILD)/$(1)/1_synth_stages,$(BUILD)/$(1)/lec)
	cp $(BUILD)/$(1)/lec/report.json $$@

.PHONY: $(1)-lec
$(1)-lec: $(BUILD)/$(1)/3_3_detail.lec.json
endef

$(foreach level,$(FLOW_TILE_LEVELS) $(FLOW_TOP_LEVELS),$(eval $(call equivalence_rules,$(level))))

# pictures of the placement and its estimated congestion, and global routes for the congestion figures and map
# $(call report_rules,LEVEL,MACRO LEFS)
define report_rules
$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/3_3_detail.odb flow/picture.tcl flow/$(1).tcl
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) PICTURE_DEF=$(BUILD)/$(1)/3_3_detail.def PICTURE_OUT=$(BUILD)/$(1)/placed \
	$$(call picture,flow/picture.tcl,$(BUILD)/$(1)/picture.log)

$(BUILD)/$(1)/3_3_detail_congestion.rpt: $(BUILD)/$(1)/3_3_detail.odb flow/congestion.tcl flow/$(1).tcl
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_IN=$$< STAGE_OUT=3_3_detail \
	$$(call layout,flow/congestion.tcl,$(BUILD)/$(1)/3_3_detail_congestion.log)

$(BUILD)/$(1)/3_3_detail_congestion.png: $(BUILD)/$(1)/3_3_detail_congestion.rpt flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py --report $$< --def $(BUILD)/$(1)/3_3_detail.def $(addprefix --lef ,$(2)) --out $$@

.PHONY: $(1)-report
$(1)-report: $(BUILD)/$(1)/placed.png $(BUILD)/$(1)/3_3_detail_congestion.png
endef

PYTHON ?= python3
FLOW_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef

$(foreach level,$(FLOW_TILE_LEVELS),$(eval $(call report_rules,$(level),$(FLOW_KIT_LEF)/fakeram_256x128.lef $(FLOW_KIT_LEF)/fakeram7_128x64.lef)))
$(foreach level,$(FLOW_TOP_LEVELS),$(eval $(call report_rules,$(level),$(BUILD)/$(FLOW_TILE_$(level))/fcam_tile.lef)))

# views of the routed tile, which carry the latency of its clock tree, for the top's clock tree and later stages
# $(call routed_view_rules,LEVEL,CORNER)
define routed_view_rules
$(BUILD)/$(1)/6_2_timing_$(2).sum: $(BUILD)/$(1)/5_2_eco.odb FORCE
	@$$(call stamp,$$@,flow/timing_model_routed.tcl flow/$(1).tcl $(FLOW_SETTINGS_$(1)) $(FLOW_COMMON) $(FLOW_SDC_$(1)) $$< $(BUILD)/$(1)/5_2_eco.spef)

$(BUILD)/$(1)/fcam_tile_routed_$(2).lib: $(BUILD)/$(1)/6_2_timing_$(2).sum
	CORNER=$(2) DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_IN=$(BUILD)/$(1)/5_2_eco.odb \
	$$(call layout,flow/timing_model_routed.tcl,$(BUILD)/$(1)/6_2_timing_$(2).log)
endef

# the session that writes a view writes its registers' mean clock arrival beside it
# $(call routed_clock_rules,LEVEL)
define routed_clock_rules
$(BUILD)/$(1)/fcam_tile_routed_%.clock: $(BUILD)/$(1)/fcam_tile_routed_%.lib
	@test -f $$@ || { echo "$$@ was not written with its view"; exit 1; }

.PHONY: $(1)-views
$(1)-views: $(foreach corner,$(TILE_CORNERS),$(BUILD)/$(1)/fcam_tile_routed_$(corner).lib)
endef

$(foreach level,$(FLOW_TILE_LEVELS),$(foreach corner,$(TILE_CORNERS),$(eval $(call routed_view_rules,$(level),$(corner)))))
$(foreach level,$(FLOW_TILE_LEVELS),$(eval $(call routed_clock_rules,$(level))))

# clock trees and global route of the top, with repair after each, on the routed views of its tile level
FLOW_TILE_VIEWS = $(foreach corner,$(TILE_CORNERS),$(BUILD)/$(1)/fcam_tile_routed_$(corner).lib $(BUILD)/$(1)/fcam_tile_routed_$(corner).clock)
$(foreach level,$(FLOW_TOP_LEVELS),$(eval FLOW_TOP_LATE_$(level) := flow/open_corners.tcl flow/fcam_route.tcl \
	$(FLOW_ROUTE_SETTINGS_$(level)) $(FLOW_SDC_$(level)) \
	$(call FLOW_TILE_VIEWS,$(FLOW_TILE_$(level)))))
FLOW_TOP_LATE := $(FLOW_TOP_LATE_fcam)

# $(call top_tree_rules,LEVEL)
define top_tree_rules
$(call stage_rules,$(1),4_1,cts,$(BUILD)/$(1)/3_3_detail.odb,flow/cts_top.tcl flow/scan.tcl flow/scan_order.tcl $(FLOW_TOP_LATE_$(1)))
$(BUILD)/$(1)/4_1_cts.sum: $(call FLOW_TILE_VIEWS,$(FLOW_TILE_$(1)))
$(call stage_rules,$(1),4_2,grt,$(BUILD)/$(1)/4_1_cts.odb,flow/global_route.tcl $(FLOW_TOP_LATE_$(1)))

$(BUILD)/$(1)/4_1_cts_clock_%.rpt: $(BUILD)/$(1)/4_1_cts.odb flow/clock_report.tcl flow/$(1).tcl $(FLOW_SETTINGS_$(1)) $(FLOW_TOP_LATE_$(1)) $(FLOW_COMMON)
	CORNER=$$* DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_IN=$$< STAGE_OUT=4_1_cts \
	$$(call layout,flow/clock_report.tcl,$(BUILD)/$(1)/4_1_cts_clock_$$*.log)

.PHONY: $(1)-clock
$(1)-clock: $(foreach corner,$(REPAIR_CORNERS),$(BUILD)/$(1)/4_1_cts_clock_$(corner).rpt)
endef

$(foreach level,$(FLOW_TOP_LEVELS),$(eval $(call top_tree_rules,$(level))))

# final views of each level: its database and DEF after the ECO, and the GDS with the cells' layouts merged in
# the SRAMs' kit has no layout, so they stay empty cells in the GDS
FLOW_KIT_GDS = $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
FLOW_CELL_LEFS = $(FLOW_KIT_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(FLOW_KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
FLOW_TILE_LEFS = $(FLOW_CELL_LEFS) $(FLOW_KIT_LEF)/fakeram_256x128.lef $(FLOW_KIT_LEF)/fakeram7_128x64.lef

# $(call final_rules,LEVEL,LEFS,LAYOUTS)
define final_rules
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/5_2_eco.odb flow/stream.py $(3)
	cp $(BUILD)/$(1)/5_2_eco.odb $(BUILD)/$(1)/6_final.odb
	cp $(BUILD)/$(1)/5_2_eco.def $(BUILD)/$(1)/6_final.def
	$(PYTHON) flow/stream.py --def $(BUILD)/$(1)/6_final.def --out $$@ --design $(or $(FLOW_MODULE_$(1)),$(1)) \
		--lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $$(addprefix --lef ,$(2)) \
		$$(addprefix --gds ,$(FLOW_KIT_GDS) $(3)) > $(BUILD)/$(1)/6_1_gds.log 2>&1

.PHONY: $(1)-gds
$(1)-gds: $(BUILD)/$(1)/6_final.gds
endef

$(foreach level,$(FLOW_TILE_LEVELS),$(eval $(call final_rules,$(level),$(FLOW_TILE_LEFS))))

# pictures of the final layouts
# $(call routed_picture_rules,LEVEL)
define routed_picture_rules
$(BUILD)/$(1)/routed.png: $(BUILD)/$(1)/6_final.gds flow/picture_routed.tcl flow/$(1).tcl
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) PICTURE_DEF=$(BUILD)/$(1)/6_final.def PICTURE_OUT=$(BUILD)/$(1)/routed \
	$$(call picture,flow/picture_routed.tcl,$(BUILD)/$(1)/picture_routed.log)

.PHONY: $(1)-picture
$(1)-picture: $(BUILD)/$(1)/routed.png
endef

$(foreach level,$(FLOW_TILE_LEVELS) $(FLOW_TOP_LEVELS),$(eval $(call routed_picture_rules,$(level))))

# slack of the top's global routes, one corner a session, then detailed route and fill of the top, its ECO and GDS
# $(call top_route_rules,LEVEL)
define top_route_rules
$(BUILD)/$(1)/4_2_grt_timing_%.rpt: $(BUILD)/$(1)/4_2_grt.odb flow/grt_timing.tcl flow/$(1).tcl $(FLOW_SETTINGS_$(1)) $(FLOW_TOP_LATE_$(1)) $(FLOW_COMMON)
	CORNER=$$* DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_IN=$$< STAGE_OUT=4_2_grt \
	$$(call layout,flow/grt_timing.tcl,$(BUILD)/$(1)/4_2_grt_timing_$$*.log)

.PHONY: $(1)-grt-timing
$(1)-grt-timing: $(foreach corner,$(REPAIR_CORNERS),$(BUILD)/$(1)/4_2_grt_timing_$(corner).rpt)

$(call stage_rules,$(1),5_1,route,$(BUILD)/$(1)/4_2_grt.odb,flow/detail_route.tcl $(FLOW_TOP_LATE_$(1)))
$(call eco_rules,$(1),$(FLOW_TOP_LATE_$(1)))
$(call final_rules,$(1),$(FLOW_CELL_LEFS) $(BUILD)/$(FLOW_TILE_$(1))/fcam_tile.lef,$(BUILD)/$(FLOW_TILE_$(1))/6_final.gds)
endef

$(foreach level,$(FLOW_TOP_LEVELS),$(eval $(call top_route_rules,$(level))))

# feed points of both levels' drop analysis, from the top's power grid, committed under signoff/
#   make power-sources         the six-tile engine's, for the top and the tile
#   make fcam8-power-sources   the derivative's, in files of its own
#   make fcam_1200-power-sources   the 1.2 GHz grade's, in files of its own
.PHONY: power-sources fcam8-power-sources fcam_1200-power-sources
power-sources: $(BUILD)/fcam/2_3_pdn.odb
	DESIGN=fcam BUILD_DIR=$(BUILD)/fcam STAGE_IN=$< $(call layout,flow/power_sources.tcl,$(BUILD)/fcam/power_sources.log)

fcam8-power-sources: $(BUILD)/fcam8/2_3_pdn.odb
	DESIGN=fcam8 BUILD_DIR=$(BUILD)/fcam8 STAGE_IN=$< $(call layout,flow/power_sources.tcl,$(BUILD)/fcam8/power_sources.log)

fcam_1200-power-sources: $(BUILD)/fcam_1200/2_3_pdn.odb
	DESIGN=fcam_1200 BUILD_DIR=$(BUILD)/fcam_1200 STAGE_IN=$< $(call layout,flow/power_sources.tcl,$(BUILD)/fcam_1200/power_sources.log)

# hand-off views of each level and stepping: GDS, LEF, Liberty at each corner, netlist, parasitics and constraints by mode
#   make handoff    A0 and B1 of the tile, the top, the eight-tile derivative fcam8 and the 1.2 GHz grade, in
#                   build/handoff/a0 and build/handoff/b1
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := func shift capture

# $(call handoff_rules,STEP,LEVEL,FOLDER,DATABASE,SPEF,SETTINGS)
define handoff_rules
$(HANDOFF_DIR)/$(1)/$(2)_%.lib: $(3)/6_final.gds flow/handoff.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc)
	@mkdir -p $$(@D)
	CORNER=$$* DESIGN=$(2) BUILD_DIR=$(3) STAGE_IN=$(4) STAGE_IN_SPEF=$(5) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) $(6) \
	$$(call layout,flow/handoff.tcl,$(HANDOFF_DIR)/$(1)/$(2)_handoff_$$*.log)

$(HANDOFF_DIR)/$(1)/$(2)_%.sdc: $(3)/6_final.gds flow/handoff.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc)
	@mkdir -p $$(@D)
	CORNER=slow HANDOFF_MODE=$$* DESIGN=$(2) BUILD_DIR=$(3) STAGE_IN=$(4) STAGE_IN_SPEF=$(5) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) $(6) \
	$$(call layout,flow/handoff.tcl,$(HANDOFF_DIR)/$(1)/$(2)_handoff_$$*.log)

$(HANDOFF_DIR)/$(1)/$(2).gds: $(foreach corner,$(TILE_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2)_$(mode).sdc)
	cp $(3)/6_final.gds $$@
	cp $(3)/$(5) $(HANDOFF_DIR)/$(1)/$(2).spef

.PHONY: handoff
handoff: $(HANDOFF_DIR)/$(1)/$(2).gds
endef

$(eval $(call handoff_rules,a0,fcam_tile,$(BUILD)/fcam_tile,$(BUILD)/fcam_tile/5_2_eco.odb,5_2_eco.spef))
$(eval $(call handoff_rules,a0,fcam,$(BUILD)/fcam,$(BUILD)/fcam/5_2_eco.odb,5_2_eco.spef))
$(eval $(call handoff_rules,a0,fcam8,$(BUILD)/fcam8,$(BUILD)/fcam8/5_2_eco.odb,5_2_eco.spef))
$(eval $(call handoff_rules,a0,fcam_tile_1200,$(BUILD)/fcam_tile_1200,$(BUILD)/fcam_tile_1200/5_2_eco.odb,5_2_eco.spef))
$(eval $(call handoff_rules,a0,fcam_1200,$(BUILD)/fcam_1200,$(BUILD)/fcam_1200/5_2_eco.odb,5_2_eco.spef))

# the 1.2 GHz speed grade, both A0 levels to GDS
.PHONY: flow-1200
flow-1200: fcam_tile_1200-detail fcam_tile_1200-clock fcam_tile_1200-grt fcam_tile_1200-route fcam_tile_1200-eco \
	fcam_tile_1200-eco-timing fcam_tile_1200-cells fcam_tile_1200-gds fcam_1200-detail fcam_1200-clock fcam_1200-grt \
	fcam_1200-grt-timing fcam_1200-route fcam_1200-eco fcam_1200-eco-timing fcam_1200-cells fcam_1200-gds

# placed cells and their leakage by threshold flavor, of the 1.1 GHz and the 1.2 GHz final layouts
VT_LEVELS := fcam_tile fcam fcam_tile_1200 fcam_1200
$(BUILD)/vt.rpt: flow/vt_report.py $(foreach level,$(VT_LEVELS),$(BUILD)/$(level)/6_final.gds)
	$(PYTHON) flow/vt_report.py --libs $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    $(foreach level,$(VT_LEVELS),--def $(level)=$(BUILD)/$(level)/6_final.def) > $@

.PHONY: vt-report
vt-report: $(BUILD)/vt.rpt
