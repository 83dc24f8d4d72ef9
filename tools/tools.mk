SYNTH  := gatesyn
PNR    := laypnr
LEC    := eqcheck
SIM    := poppy
VIEWER := openroad

FLOW_THREADS ?= 8

# $(call synthesize,LEVEL,NETLIST,STAGES,LOG)
synthesize = $(SYNTH) --run-record $(4).json tools/synth.tcl $(1) $(2) $(3) $(FLOW_THREADS) > $(4) 2>&1

# settings of the tool's own that every layout session sources
LAYOUT_SETTINGS := tools/layout_settings.tcl

# $(call layout,SCRIPT,LOG)
layout = LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) $(PNR) -exit -no_init -no_splash -threads $(FLOW_THREADS) $(1) > $(2) 2>&1

# a flat timing session of the project's own check, which fills in {script}
FLAT_TIMING_COMMAND := $(PNR) -exit -no_init -no_splash -threads 4 {script}

# $(call picture,SCRIPT,LOG)
picture = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash $(1) > $(2) 2>&1

# $(call prove,LEVEL,DATABASE,STAGES,FOLDER[,A0_STAGES])
# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs in in/
# a B1 proof gives the A0 stages too, whose register names the ECO kept (tools/lec_hints.py)
prove = rm -rf $(4) && mkdir -p $(4)/in && cp -r $(3) $(4)/in/stages \
	&& STAGE_IN=$(2) NETLIST=$(4)/in/netlist.v $(PNR) -exit -no_init -no_splash tools/lec_netlist.tcl > $(4)/netlist.log 2>&1 \
	$(if $(5),&& python3 tools/lec_hints.py --ladder $(4)/in/stages/ladder.txt --base $(5)/ladder.txt --netlist $(4)/in/netlist.v > $(4)/hints.log 2>&1) \
	&& BUILD_DIR=$(BUILD)/$(1) $(SYNTH) tools/lec.tcl $(1) $(4) $(FLOW_THREADS) > $(4)/reference.log 2>&1 \
	&& cd $$(realpath $(4)) && $(LEC) --config job.yaml > run.log 2>&1
