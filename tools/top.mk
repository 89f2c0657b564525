# Top level: synthesis and layout rules

# Synthesize with the slice as a black box, timed by its own view. The top's
# synchronizers and TAP need the kit's only flop with a clear, which the
# slice bars. The full adder is barred too: its SN output has an arc from its
# own CON output, which the timing model's writer does not follow, so that
# the top's model read rsp0_ready's falling setup 4.1 ps optimistic through
# the port end's result counter (runs/timing_models.rst).
TOP_DONT_USE = $(filter-out DFFASRHQNx1*,$(SYNTH_DONT_USE)) FAx1_ASAP7*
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
TOP_CONFIG ?= flow/rlu_top/config.mk
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
  SDC_FILE=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(TOP_THREADS) FLOW_HOME=$(FLOW_HOME) \
  LAYER_PARASITICS_FILE=$(CURDIR)/tools/estimates.tcl TOOL_PLACE_TCL=$(CURDIR)/tools/top_place.tcl
TOP_PLACE_FILES += tools/top_place.tcl

$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH) $(TOP_SDC) $(TOP_FLOORPLAN)/floorplan.mk
	@mkdir -p $(@D)
	cp $(TOP_SYNTH) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOW_FILES)
	$(TOP_FLOW) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_FILES)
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

# Global route with its repair, then detailed route and fill cells
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_ROUTE_FILES)
	$(TOP_FLOW) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Fill, then the input slew and hold ECOs on the routed and filled database, kept beside it as it was, then the
# final database, DEF, netlist and parasitics, then the GDS with the slices merged in. With TOP_ECO_GUARD set, a
# session at SS first lists the pins of the input paths that are short of setup, and the hold ECO keeps off them.
TOP_GUARD_FILE := $(TOP_RESULTS)/eco_setup_guard.txt
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef &: \
  $(TOP_RESULTS)/5_route.odb flow/rlu_top/pre_final_report.tcl flow/rlu_top/eco_slew.tcl flow/rlu_top/eco_hold.tcl \
  $(if $(TOP_ECO_GUARD),flow/rlu_top/eco_setup_guard.tcl) $(TOP_GRADE_FINAL_FILES)
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc
	cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_before_eco.odb
	@echo "eco: input slew ECO on 6_1_fill.odb, log in $(TOP_BUILD)/logs/eco_slew.log"
	ECO_ODB=$(TOP_RESULTS)/6_1_fill.odb ECO_LIBS="$(SYNTH_CELL_LIBS) $(TOP_SLICE_VIEWS)/rlu_slice_SS.lib" \
	ECO_SDC=$(abspath $(TOP_SDC)) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	FILL_CELLS="$$($(TOP_FLOW) -s print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	$(PNR_TOOL) -exit -no_splash -threads $(TOP_THREADS) flow/rlu_top/eco_slew.tcl > $(TOP_BUILD)/logs/eco_slew.log 2>&1 \
	  || (tail $(TOP_BUILD)/logs/eco_slew.log; exit 1)
	@grep -E "^eco_slew: |Number of violations" $(TOP_BUILD)/logs/eco_slew.log | tail -6
	$(if $(TOP_ECO_GUARD),@echo "eco: setup guard at SS on 6_1_fill.odb with its log in $(TOP_BUILD)/logs/eco_setup_guard.log"; \
	  ECO_ODB=$(TOP_RESULTS)/6_1_fill.odb ECO_LIBS="$(SYNTH_CELL_LIBS) $(TOP_SLICE_VIEWS)/rlu_slice_SS.lib" \
	  ECO_SDC=$(abspath $(TOP_SDC)) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_GUARD=$(TOP_GUARD_FILE) \
	  $(PNR_TOOL) -exit -no_splash -threads $(TOP_THREADS) flow/rlu_top/eco_setup_guard.tcl \
	    > $(TOP_BUILD)/logs/eco_setup_guard.log 2>&1 || { tail $(TOP_BUILD)/logs/eco_setup_guard.log; exit 1; }; \
	  grep -E "^eco_setup_guard: " $(TOP_BUILD)/logs/eco_setup_guard.log)
	@for mode in func shift; do \
	  echo "eco: hold ECO in $$mode on 6_1_fill.odb, log in $(TOP_BUILD)/logs/eco_hold_$$mode.log"; \
	  ECO_MODE=$$mode ECO_ODB=$(TOP_RESULTS)/6_1_fill.odb ECO_LIBS="$(TOP_FAST_LIBS) $(TOP_SLICE_VIEWS)/rlu_slice_FF.lib" \
	  ECO_SDC=$(abspath $(TOP_SDC)) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(if $(TOP_ECO_GUARD),ECO_GUARD=$(TOP_GUARD_FILE)) \
	  $(if $(TOP_HOLD_MARGIN),ECO_HOLD_MARGIN=$(TOP_HOLD_MARGIN) ECO_HOLD_FLOOR=$(TOP_HOLD_FLOOR)) \
	  FILL_CELLS="$$($(TOP_FLOW) -s print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	  $(PNR_TOOL) -exit -no_splash -threads $(TOP_THREADS) flow/rlu_top/eco_hold.tcl \
	    > $(TOP_BUILD)/logs/eco_hold_$$mode.log 2>&1 || { tail $(TOP_BUILD)/logs/eco_hold_$$mode.log; exit 1; }; \
	  grep -E "^eco_hold: |Number of violations" $(TOP_BUILD)/logs/eco_hold_$$mode.log | tail -3; \
	  grep -E "^eco_hold: .*(setup-critical|guard)" $(TOP_BUILD)/logs/eco_hold_$$mode.log || true; \
	done
	$(if $(TOP_ECO_GUARD),@ECO_GUARD_CHECK=1 ECO_ODB=$(TOP_RESULTS)/6_1_fill.odb \
	  ECO_LIBS="$(SYNTH_CELL_LIBS) $(TOP_SLICE_VIEWS)/rlu_slice_SS.lib" ECO_SDC=$(abspath $(TOP_SDC)) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(PNR_TOOL) -exit -no_splash -threads $(TOP_THREADS) \
	  flow/rlu_top/eco_setup_guard.tcl > $(TOP_BUILD)/logs/eco_setup_check.log 2>&1 \
	    || { tail $(TOP_BUILD)/logs/eco_setup_check.log; exit 1; }; \
	  grep -E "^eco_setup_guard: " $(TOP_BUILD)/logs/eco_setup_check.log)
	$(TOP_FLOW) do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(TOP_SLICE_VIEWS)/rlu_slice.gds
	$(TOP_FLOW) do-gds

# Time a saved stage at both corners: the tree and global routes with all modes' paths together, the final
# layout mode by mode on its extracted parasitics
TOP_FAST_LIBS := $(subst _SS_,_FF_,$(SYNTH_CELL_LIBS))
TOP_REPORT = ODB=$< SLOW_LIBS="$(SYNTH_CELL_LIBS) $(TOP_SLICE_VIEWS)/rlu_slice_SS.lib" \
  FAST_LIBS="$(TOP_FAST_LIBS) $(TOP_SLICE_VIEWS)/rlu_slice_FF.lib" SET_RC=$(CURDIR)/tools/estimates.tcl \
  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules TOP_DIR=$(CURDIR)/flow/rlu_top \
  TOP_SDC=$(abspath $(TOP_SDC)) REPORT=$@ \
  $(PNR_TOOL) -exit -no_splash -threads $(TOP_THREADS) flow/rlu_top/report_stage.tcl > $(@:.rpt=.log) 2>&1 \
  || (tail $(@:.rpt=.log); exit 1)

$(TOP_BUILD)/reports/cts_timing.rpt: $(TOP_RESULTS)/4_cts.odb flow/rlu_top/report_stage.tcl
	@mkdir -p $(@D)
	@echo "report: $(@F) from $(<F)"
	@REPORT_MODE=repair REPORT_PARASITICS=placement $(TOP_REPORT)
	@head -7 $@

$(TOP_BUILD)/reports/grt_timing.rpt: $(TOP_RESULTS)/5_1_grt.odb flow/rlu_top/report_stage.tcl
	@mkdir -p $(@D)
	@echo "report: $(@F) from $(<F)"
	@REPORT_MODE=repair REPORT_PARASITICS=global_routing $(TOP_REPORT)
	@head -7 $@

# Capacity and usage of every gcell after global routing and its repair
$(TOP_CONGESTION): $(TOP_RESULTS)/5_1_grt.odb flow/rlu_top/congestion_map.tcl scripts/congestion_map.py
	@mkdir -p $(@D)
	@ODB=$< MAP=$@ $(PNR_TOOL) -exit -no_splash flow/rlu_top/congestion_map.tcl > $(@:.txt=.log) 2>&1 \
	  || (tail $(@:.txt=.log); exit 1)
	python3 scripts/congestion_map.py $@ --floorplan $(TOP_FLOORPLAN)/floorplan.json

$(TOP_BUILD)/reports/final_%.rpt: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef flow/rlu_top/report_stage.tcl
	@mkdir -p $(@D)
	@echo "report: $(@F) from $(<F)"
	@REPORT_MODE=$* REPORT_PARASITICS=$(TOP_RESULTS)/6_final.spef $(TOP_REPORT)
	@head -7 $@

# Timing views, one session a corner with the slice's view of that corner, and the abstract with the slow one. In a
# grade with the monitor corridors in its floorplan, the abstract leaves them open and gives the straps as pins.
TOP_VIEW_LIBS_SS = $(SYNTH_CELL_LIBS) $(TOP_SLICE_VIEWS)/rlu_slice_SS.lib
TOP_VIEW_LIBS_FF = $(TOP_FAST_LIBS) $(TOP_SLICE_VIEWS)/rlu_slice_FF.lib
TOP_VIEW_LIBS_TT = $(subst _SS_,_TT_,$(SYNTH_CELL_LIBS)) $(TOP_SLICE_VIEWS)/rlu_slice_TT.lib
$(TOP_VIEWS)/rlu_top_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP_VIEWS)/rlu_top.spef $(TOP_VIEW_SDC) $(TOP_SDC) \
  $(TOP_SLICE_VIEWS)/rlu_slice_%.lib flow/rlu_top/write_views.tcl flow/rlu_top/keepouts.tcl \
  flow/rlu_slice/keepout_shapes.tcl flow/rlu_slice/open_keepouts.py \
  $(if $(TOP_MONITOR_ACCESS),flow/rlu_top/open_corridors.py $(TOP_MONITOR_ACCESS))
	@mkdir -p $(@D)
	@echo "views: rlu_top_$*.lib, log in $(@D)/views_$*.log"
	@VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_LIBS="$(TOP_VIEW_LIBS_$*)" ODB=$< SPEF=$(TOP_VIEWS)/rlu_top.spef \
	VIEW_SDC=$(abspath $(TOP_VIEW_SDC)) $(if $(filter SS,$*),VIEW_LEF=1) \
	$(PNR_TOOL) -exit -no_splash -threads $(TOP_THREADS) flow/rlu_top/write_views.tcl > $(@D)/views_$*.log 2>&1 \
	  || (tail $(@D)/views_$*.log; exit 1)
	$(if $(and $(filter SS,$*),$(TOP_MONITOR_ACCESS)),$(PYTHON) flow/rlu_top/open_corridors.py $(@D)/rlu_top.lef \
	  --macro rlu_top --access $(TOP_MONITOR_ACCESS) --cut $(MONITOR_SUPPLY_CUT))

$(TOP_VIEWS)/rlu_top.lef: $(TOP_VIEWS)/rlu_top_SS.lib
