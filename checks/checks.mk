# the project's own checks beside the sign-off command
#   make checks-scan-tile   scan shift through the placed tile's chains
#   make checks-scan-top    scan shift through the placed top's chains, tiles included
#   make checks-reset       four-state simulation of the RTL top, no control output unknown after reset
#   make checks-targets     targets of the specification that the sign-off command does not measure
#   make checks-floorplan   the tile's utilization, aspect ratio, pins, layers and chains
#   make checks-flat        flat timing of both levels' sign-off layouts, every mode and corner
#   make checks-drop        static drop of both levels' sign-off runs against the total share
#   make checks-spares      cells and spares that stepping B1 changes at both levels, against the spare limits
#   make checks-xor         XOR of stepping A0 and B1 GDS at both levels, every layer through V0
#   make checks-dropin      the 1.2 GHz grade's die, pins and bumps against the released build's
#   make checks-tests       the checks on their bad inputs

BUILD ?= build
PYTHON ?= python3
CHECKS_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

ifndef SIM_CHECK_COMMAND
include tools/checks.mk
endif

CHECKS_DIR := $(BUILD)/checks
CHECKS_KIT := $(FLOW_HOME)/platforms/asap7
CHECKS_CELL_LEFS := $(foreach flavor,R L SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CHECKS_MACRO_LEFS := $(CHECKS_KIT)/lef/fakeram_256x128.lef $(CHECKS_KIT)/lef/fakeram7_128x64.lef
CHECKS_MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv
# the levels checked: fcam, the eight-tile derivative fcam8 (CHECKS_TOP_LEVEL=fcam8), or the 1.2 GHz grade
# (CHECKS_TOP_LEVEL=fcam_1200 CHECKS_TILE_LEVEL=fcam_tile_1200 CHECKS_CONSTRAINTS=fcam_1200)
CHECKS_TOP_LEVEL ?= fcam
CHECKS_TILE_LEVEL ?= fcam_tile
CHECKS_CONSTRAINTS ?= fcam
CHECKS_TILE_DEF ?= $(BUILD)/$(CHECKS_TILE_LEVEL)/3_3_detail.def
CHECKS_TOP_DEF ?= $(BUILD)/$(CHECKS_TOP_LEVEL)/3_3_detail.def
CHECKS_TILE_LEF := $(BUILD)/$(CHECKS_TILE_LEVEL)/fcam_tile.lef
CHECKS_WORKLOAD_LOG ?= $(BUILD)/bench/logs/verilator_testworkload.log

CHECKS_SCAN = $(CHECKS_PYTHON) checks/scan_shift.py --models $(CHECKS_KIT)/verilog/stdcell \
	$(addprefix --lef ,$(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS)) $(addprefix --model ,$(CHECKS_MACRO_MODELS)) \
	--set scan_en=1 --set test_mode=1 --set rst_n=1 --simulator '$(SIM_CHECK_COMMAND)'

.PHONY: checks checks-scan-tile checks-scan-top checks-reset checks-targets checks-floorplan checks-flat checks-drop \
	checks-spares checks-xor checks-dropin checks-tests
checks: checks-scan-tile checks-scan-top checks-reset checks-targets checks-floorplan

checks-scan-tile: $(BUILD)/$(CHECKS_TILE_LEVEL)/3_3_detail.odb
	$(CHECKS_SCAN) --def $(CHECKS_TILE_DEF) --chains 4 --clock clk --work $(CHECKS_DIR)/scan_tile

checks-scan-top: $(BUILD)/$(CHECKS_TILE_LEVEL)/3_3_detail.odb $(BUILD)/$(CHECKS_TOP_LEVEL)/3_3_detail.odb
	$(CHECKS_SCAN) --def $(CHECKS_TOP_DEF) --block fcam_tile=$(CHECKS_TILE_DEF) --lef $(CHECKS_TILE_LEF) \
	    --chains 9 --clock clk --clock pclk --set presetn=1 --work $(CHECKS_DIR)/scan_top

# the ICG and AO22 models stand in for the kit's cells that the RTL places by name
# stepping B1 checks its patched RTL and its own layouts with CHECKS_STEP=b1 and the DEFs named
CHECKS_STEP ?= a0
CHECKS_DESIGN_a0 := designs/fcam.json
CHECKS_DESIGN_b1 := designs/fcam_b1.json
CHECKS_DESIGN ?= $(CHECKS_DESIGN_$(CHECKS_STEP))

checks-reset: $(if $(filter b1,$(CHECKS_STEP)),$(BUILD)/b1/rtl.stamp)
	$(CHECKS_PYTHON) checks/reset_known.py --design $(CHECKS_DESIGN) $(addprefix --model ,$(CHECKS_MACRO_MODELS)) \
	    --model tb/models/ICGx1_ASAP7_75t_R.sv --model tb/models/AO22x1_ASAP7_75t_R.sv \
	    --simulator '$(SIM_CHECK_COMMAND)' --work $(CHECKS_DIR)/reset_$(CHECKS_STEP)

checks-targets: $(BUILD)/$(CHECKS_TILE_LEVEL)/3_3_detail.odb $(BUILD)/$(CHECKS_TOP_LEVEL)/3_3_detail.odb
	$(CHECKS_PYTHON) checks/targets.py --tile $(CHECKS_TILE_DEF) --top $(CHECKS_TOP_DEF) \
	    $(addprefix --lef ,$(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS) $(CHECKS_TILE_LEF)) \
	    --workload-log $(CHECKS_WORKLOAD_LOG)

checks-floorplan: $(BUILD)/$(CHECKS_TILE_LEVEL)/3_3_detail.odb
	$(CHECKS_PYTHON) checks/floorplan_check.py --def $(CHECKS_TILE_DEF) --settings flow/fcam_tile.tcl \
	    $(addprefix --lef ,$(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS))

FLAT_TILE_OUT ?= $(BUILD)/signoff/$(CHECKS_TILE_LEVEL)-$(CHECKS_STEP)
FLAT_TOP_OUT ?= $(BUILD)/signoff/$(CHECKS_TOP_LEVEL)-$(CHECKS_STEP)
# the tile's drop: its own sign-off run, or a run of its own on the derivative's landings
DROP_TILE_OUT ?= $(FLAT_TILE_OUT)

checks-flat:
	$(CHECKS_PYTHON) checks/flat_timing.py --tile $(FLAT_TILE_OUT) --top $(FLAT_TOP_OUT) \
	    --command '$(FLAT_TIMING_COMMAND)' --work $(CHECKS_DIR)/flat_$(CHECKS_STEP) --min-setup 0 --min-hold 0 \
	    --constraints $(CHECKS_CONSTRAINTS)

checks-drop:
	$(CHECKS_PYTHON) checks/drop_share.py --tile $(DROP_TILE_OUT)/report.json --top $(FLAT_TOP_OUT)/report.json

# final views of both steppings, without suffix
STEPPING_TILE_A0 ?= $(BUILD)/$(CHECKS_TILE_LEVEL)/6_final
STEPPING_TILE_B1 ?= $(BUILD)/$(CHECKS_TILE_LEVEL)_b1/6_final
STEPPING_TOP_A0 ?= $(BUILD)/$(CHECKS_TOP_LEVEL)/6_final
STEPPING_TOP_B1 ?= $(BUILD)/$(CHECKS_TOP_LEVEL)_b1/6_final

checks-spares:
	$(CHECKS_PYTHON) checks/spare_use.py --level fcam_tile $(STEPPING_TILE_A0).def $(STEPPING_TILE_B1).def \
	    --level fcam $(STEPPING_TOP_A0).def $(STEPPING_TOP_B1).def

# the cells draw nothing on Dummy and TEXT, and the SRAMs have no layout, so these drawing layers stay empty
XOR_LAYER_MAP ?= $(CHECKS_KIT)/KLayout/asap7.lyp
XOR_UNUSED ?= Dummy TEXT SRAMDRC SRAMVT
CHECKS_XOR = $(CHECKS_PYTHON) checks/gds_xor.py --layer-map $(XOR_LAYER_MAP) $(addprefix --unused ,$(XOR_UNUSED)) --threads 4

checks-xor:
	$(CHECKS_XOR) --a0 $(STEPPING_TILE_A0).gds --b1 $(STEPPING_TILE_B1).gds
	$(CHECKS_XOR) --a0 $(STEPPING_TOP_A0).gds --b1 $(STEPPING_TOP_B1).gds

# final layouts and bump patterns of the grade and of the released build; a tile pin may move along its edge
# only where the moved-pins file gives the reason
DROPIN_TOP ?= $(BUILD)/fcam_1200/6_final.def
DROPIN_RELEASED_TOP ?= $(BUILD)/fcam/6_final.def
DROPIN_TILE ?= $(BUILD)/fcam_tile_1200/6_final.def
DROPIN_RELEASED_TILE ?= $(BUILD)/fcam_tile/6_final.def
DROPIN_SOURCES ?= signoff/fcam_1200.sources.toml
DROPIN_RELEASED_SOURCES ?= signoff/fcam.sources.toml
DROPIN_MOVED_PINS ?= $(wildcard signoff/fcam_tile_1200.moved_pins)

checks-dropin:
	$(CHECKS_PYTHON) checks/dropin_check.py --top $(DROPIN_TOP) $(DROPIN_RELEASED_TOP) \
	    --tile $(DROPIN_TILE) $(DROPIN_RELEASED_TILE) --sources $(DROPIN_SOURCES) $(DROPIN_RELEASED_SOURCES) \
	    $(addprefix --moved-pins ,$(DROPIN_MOVED_PINS))

checks-tests:
	SIM_CHECK_COMMAND='$(SIM_CHECK_COMMAND)' $(CHECKS_PYTHON) -m pytest -q -p no:cacheprovider tests/test_scan_shift.py tests/test_reset_known.py \
	    tests/test_targets.py tests/test_flat_timing.py tests/test_drop_share.py tests/test_spare_use.py tests/test_gds_xor.py \
	    tests/test_dropin_check.py
