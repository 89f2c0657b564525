# Tool commands and the rules that run them

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= /usr/local/bin/laypnr
# The placer and router repeat a layout exactly only at the thread count that made it, and the signed-off slice
# was laid out with 6
NUM_CORES ?= 6
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Synthesis libraries, slow corner, RVT first and SLVT last, then the memories
SYNTH_VTS := RVT LVT SLVT
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VTS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_SRAM_LIBS := $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
SLOW_LIBS := $(SYNTH_CELL_LIBS) $(SYNTH_SRAM_LIBS)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*
SYNTH_LEAK_PRICE ?= 0.04

# Synthesize the slice
$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "synth: rlu_slice from $(words $(SLICE_RTL)) files, log in $(@D)/synth.log"
	DESIGN_NAME=rlu_slice SYNTH_DIR=$(@D) SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC=$(abspath $(SLICE_SDC)) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) NUM_CORES=$(NUM_CORES) \
	$(SYNTH_TOOL) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040" $(@D)/synth.log
	@awk '/_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) fast += $$1 } \
	  END { printf "synth: %d standard cells, %.1f%% of them SLVT\n", cells, 100 * fast / cells }' $(@D)/reports/cells.rpt

# Layout through the stock flow's make, one stage at a time
SLICE_CONFIG ?= flow/rlu_slice/config.mk
SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) SLICE_WORK=$(SLICE_WORK) \
  SDC_FILE=$(abspath $(SLICE_SDC)) OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
  LAYER_PARASITICS_FILE=$(PROJECT_DIR)/tools/estimates.tcl

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_FLOORPLAN)
	@mkdir -p $(@D)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_FLOW_FILES) tools/estimates.tcl
	$(SLICE_FLOW) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_FLOW) do-place

# Write each stage's database as DEF, for the sign-off command and the pictures
$(SLICE_WORK)/def/%.def: $(SLICE_RESULTS)/%.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(@D)/$*.tcl
	$(PNR_TOOL) -exit -no_splash $(@D)/$*.tcl > $(@D)/$*.log 2>&1 || (tail $(@D)/$*.log; exit 1)

# Time a placed slice at the slow corner
$(SLICE_WORK)/reports/place_timing.rpt: $(SLICE_RESULTS)/3_place.odb flow/report_timing.tcl
	@mkdir -p $(@D)
	ODB=$< SDC=$(SLICE_RESULTS)/3_place.sdc LIBS="$(SLOW_LIBS)" SET_RC=$(PLATFORM_DIR)/setRC.tcl REPORT=$@ \
	$(PNR_TOOL) -exit -no_splash -threads $(NUM_CORES) flow/report_timing.tcl > $(@D)/place_timing.log 2>&1 \
	  || (tail $(@D)/place_timing.log; exit 1)
	@grep -E "^(wns|tns|setup|hold|utilization)" $@

# Clock tree, with its timing repair in the hook after it
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_CTS_FILES)
	$(SLICE_FLOW) do-cts

# Global route with its repair, then detailed route and fill cells
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_ROUTE_FILES)
	$(SLICE_FLOW) do-5_1_grt

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist and parasitics, then the merged GDS
$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef &: \
  $(SLICE_RESULTS)/5_route.odb flow/rlu_slice/pre_final_report.tcl
	$(SLICE_FLOW) do-finish

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.def
	$(SLICE_FLOW) do-gds

# Time a saved stage at both corners, the placed tree and global routes with all modes' paths together,
# the final layout mode by mode on its extracted parasitics
FAST_LIBS := $(subst _SS_,_FF_,$(SYNTH_CELL_LIBS)) $(SYNTH_SRAM_LIBS)
SLICE_REPORT = ODB=$< SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" SET_RC=$(PROJECT_DIR)/tools/estimates.tcl \
  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  SLICE_DIR=$(PROJECT_DIR)/flow/rlu_slice SLICE_SDC_FILE=$(abspath $(SLICE_SDC)) REPORT=$@ \
  $(PNR_TOOL) -exit -no_splash -threads $(NUM_CORES) flow/rlu_slice/report_stage.tcl > $(@:.rpt=.log) 2>&1 \
  || (tail $(@:.rpt=.log); exit 1)

$(SLICE_WORK)/reports/cts_timing.rpt: $(SLICE_RESULTS)/4_cts.odb flow/rlu_slice/report_stage.tcl
	@mkdir -p $(@D)
	@echo "report: $(@F) from $(<F)"
	@REPORT_MODE=repair REPORT_PARASITICS=placement CTS_WIRE_LAYER=M5 $(SLICE_REPORT)
	@head -6 $@

$(SLICE_WORK)/reports/grt_timing.rpt: $(SLICE_RESULTS)/5_1_grt.odb flow/rlu_slice/report_stage.tcl
	@mkdir -p $(@D)
	@echo "report: $(@F) from $(<F)"
	@REPORT_MODE=repair REPORT_PARASITICS=global_routing $(SLICE_REPORT)
	@head -6 $@

$(SLICE_WORK)/reports/final_%.rpt: $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef flow/rlu_slice/report_stage.tcl
	@mkdir -p $(@D)
	@echo "report: $(@F) from $(<F)"
	@REPORT_MODE=$* REPORT_PARASITICS=$(SLICE_RESULTS)/6_final.spef $(SLICE_REPORT)
	@head -6 $@

# Timing views, one session a corner, on the parasitics that sign-off extracts, and the abstract with the slow one
VIEW_LIBS_SS := $(SLOW_LIBS)
VIEW_LIBS_FF := $(FAST_LIBS)
VIEW_LIBS_TT := $(subst _SS_,_TT_,$(SYNTH_CELL_LIBS)) $(SYNTH_SRAM_LIBS)
$(SLICE_VIEWS)/rlu_slice_%.lib: $(SLICE_RESULTS)/6_final.odb $(SLICE_VIEWS)/rlu_slice.spef $(SLICE_VIEW_SDC) \
  flow/rlu_slice/write_views.tcl flow/rlu_slice/keepout_shapes.tcl flow/rlu_slice/open_keepouts.py
	@mkdir -p $(@D)
	@echo "views: rlu_slice_$*.lib, log in $(@D)/views_$*.log"
	@VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_LIBS="$(VIEW_LIBS_$*)" ODB=$< SPEF=$(SLICE_VIEWS)/rlu_slice.spef \
	VIEW_SDC=$(abspath $(SLICE_VIEW_SDC)) $(if $(filter SS,$*),VIEW_LEF=1) \
	$(PNR_TOOL) -exit -no_splash -threads $(NUM_CORES) flow/rlu_slice/write_views.tcl > $(@D)/views_$*.log 2>&1 \
	  || (tail $(@D)/views_$*.log; exit 1)

$(SLICE_VIEWS)/rlu_slice.lef: $(SLICE_VIEWS)/rlu_slice_SS.lib
