# Tool commands and the rules that run them

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= /usr/local/bin/laypnr
NUM_CORES ?= 8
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
SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/rlu_slice/config.mk WORK_HOME=$(SLICE_WORK) SLICE_WORK=$(SLICE_WORK) \
  SDC_FILE=$(abspath $(SLICE_SDC)) OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME)

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_FLOORPLAN)
	@mkdir -p $(@D)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_FLOW_FILES)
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
