# Top level: synthesis and layout rules

# Synthesize with the slice as a black box, timed by its own view. The top's
# synchronizers and TAP need the kit's only flop with a clear, which the
# slice bars.
TOP_DONT_USE = $(filter-out DFFASRHQNx1*,$(SYNTH_DONT_USE))
$(TOP_SYNTH): $(TOP_RTL) $(TOP_SDC) $(TOP_SLICE_VIEWS)/rlu_slice_SS.lib tools/synth.tcl tools/top.mk
	@mkdir -p $(@D)
	@echo "synth: rlu_top from $(words $(TOP_RTL)) files, log in $(@D)/synth.log"
	DESIGN_NAME=rlu_top SYNTH_DIR=$(@D) SYNTH_FILES="-blackbox rlu_slice $(TOP_RTL)" \
	SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(TOP_SLICE_VIEWS)/rlu_slice_SS.lib" \
	SYNTH_LEFS="$(CELL_LEFS) $(TOP_SLICE_VIEWS)/rlu_slice.lef" SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) NUM_CORES=$(TOP_THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|FLOW-046" $(@D)/synth.log

# Layout through the stock flow's make
TOP_RESULTS := $(TOP_BUILD)/results/asap7/rlu_top/base
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rlu_top/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
  SDC_FILE=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(TOP_THREADS) FLOW_HOME=$(FLOW_HOME)

$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH) $(TOP_SDC) $(TOP_FLOORPLAN)/floorplan.mk
	@mkdir -p $(@D)
	cp $(TOP_SYNTH) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOW_FILES)
	$(TOP_FLOW) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_FILES)
	$(TOP_FLOW) do-cts

# Write each stage's database as DEF
$(TOP_BUILD)/def/%.def: $(TOP_RESULTS)/%.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(@D)/$*.tcl
	$(PNR_TOOL) -exit -no_splash $(@D)/$*.tcl > $(@D)/$*.log 2>&1 || (tail $(@D)/$*.log; exit 1)

# Time and route the placed top globally at the slow corner
$(TOP_BUILD)/reports/place_timing.rpt: $(TOP_RESULTS)/3_place.odb flow/rlu_top/report_timing.tcl
	@mkdir -p $(@D)
	TOP_ODB=$< TOP_SDC=$(TOP_RESULTS)/3_place.sdc TOP_LIBS="$(SYNTH_CELL_LIBS) $(TOP_SLICE_VIEWS)/rlu_slice_SS.lib" \
	TOP_REPORT=$@ $(PNR_TOOL) -exit -no_splash -threads $(TOP_THREADS) flow/rlu_top/report_timing.tcl \
	  > $(@D)/place_timing.log 2>&1 || (tail $(@D)/place_timing.log; exit 1)
	@grep -E "^(worst|tns|overflow)" $@
