# Revision C: synthesis of the patched RTL and the ECO sessions

# Synthesize the patched slice and top with the settings of revision A's synthesis of the grade. The top reads the
# released slice's view, as revision A's did, so only the patched logic differs between the two syntheses.
$(REVC_SLICE_SYNTH): $(REVC_SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "synth: revision C rlu_slice from $(words $(REVC_SLICE_RTL)) files, log in $(@D)/synth.log"
	DESIGN_NAME=rlu_slice SYNTH_DIR=$(@D) SYNTH_FILES="$(REVC_SLICE_RTL)" SYNTH_SDC=$(abspath $(SLICE_SDC)) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) NUM_CORES=$(NUM_CORES) \
	$(SYNTH_TOOL) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040" $(@D)/synth.log

$(REVC_TOP_SYNTH): $(REVC_TOP_RTL) $(TOP_SDC) $(TOP_SLICE_VIEWS)/rlu_slice_SS.lib tools/synth.tcl tools/top.mk
	@mkdir -p $(@D)
	@echo "synth: revision C rlu_top from $(words $(REVC_TOP_RTL)) files, log in $(@D)/synth.log"
	DESIGN_NAME=rlu_top SYNTH_DIR=$(@D) SYNTH_FILES="-blackbox rlu_slice $(REVC_TOP_RTL)" \
	SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(TOP_SLICE_VIEWS)/rlu_slice_SS.lib" \
	SYNTH_LEFS="$(CELL_LEFS) $(TOP_SLICE_VIEWS)/rlu_slice.lef" SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) NUM_CORES=$(TOP_THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|FLOW-046" $(@D)/synth.log

# ECO sessions on revision B's final databases. Each runs with the thread count of its level's layout and repeats exactly
# at that count.
REVC_ECO = @mkdir -p $(@D) $(1)/logs; echo "eco: revision C on $(2), log in $(1)/logs/eco_revc.log"; \
  ECO_ODB=$(2) ECO_PATCH=$(3) ECO_LIBS="$(4)" ECO_SDC=$(abspath $(5)) ECO_FILL_CELLS="$(6)" \
  ECO_SIGNAL_LAYERS=$(word 1,$(7)) ECO_CLOCK_LAYERS=$(word 2,$(7)) \
  ECO_SETUP_MARGIN=$(word 1,$(8)) ECO_HOLD_MARGIN=$(word 2,$(8)) ECO_DONT_USE="$(SYNTH_DONT_USE)" \
  ECO_RC=$(CURDIR)/tools/estimates.tcl PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  ECO_REPORT=$(1)/logs/eco_revc.rpt ECO_DRC=$(1)/logs/eco_revc_drc.rpt ECO_OUT=$(@D)/6_final $(10) \
  $(PNR_TOOL) -exit -no_splash -threads $(9) flow/eco_revc.tcl > $(1)/logs/eco_revc.log 2>&1 \
  || (tail $(1)/logs/eco_revc.log; exit 1); grep -E "^eco_revc: (patch|worst|repair|new cells|fill after|global)" \
  $(1)/logs/eco_revc.log; grep -q "^eco_revc: wrote" $(1)/logs/eco_revc.log \
  || (echo "eco: the session ended before it wrote its results"; grep -E "^Error" $(1)/logs/eco_revc.log; exit 1)

$(REVC_SLICE_RESULTS)/6_final.odb $(REVC_SLICE_RESULTS)/6_final.def $(REVC_SLICE_RESULTS)/6_final.v &: \
  $(REVC_SLICE_START)/6_final.odb $(REVC_SLICE_WORK)/eco/patch.tcl flow/eco_revc.tcl $(SLICE_SDC) tools/estimates.tcl
	$(call REVC_ECO,$(REVC_SLICE_WORK),$<,$(REVC_SLICE_WORK)/eco/patch.tcl,$(SLOW_LIBS),$(SLICE_SDC),\
	  $$($(SLICE_FLOW) -s print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p'),$(REVC_SLICE_LAYERS),$(REVC_SLICE_MARGINS),$(NUM_CORES))

$(REVC_TOP_RESULTS)/6_final.odb $(REVC_TOP_RESULTS)/6_final.def $(REVC_TOP_RESULTS)/6_final.v &: \
  $(REVC_TOP_START)/6_final.odb $(REVC_TOP_WORK)/eco/patch.tcl flow/eco_revc.tcl $(TOP_SDC) tools/estimates.tcl \
  $(REVC_SLICE_VIEWS)/rlu_slice_SS.lib
	$(call REVC_ECO,$(REVC_TOP_WORK),$<,$(REVC_TOP_WORK)/eco/patch.tcl,$(SYNTH_CELL_LIBS) $(REVC_SLICE_VIEWS)/rlu_slice_SS.lib,\
	  $(TOP_SDC),$$($(TOP_FLOW) -s print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p'),$(REVC_TOP_LAYERS),$(REVC_TOP_MARGINS),$(TOP_THREADS),\
	  $(REVC_TOP_ECO_SETTINGS))

# GDS of each ECO's DEF by the stock flow's step in the ECO's work folder, with the revision C slice merged into the top
REVC_SLICE_FLOW = $(subst WORK_HOME=$(SLICE_WORK),WORK_HOME=$(REVC_SLICE_WORK),$(SLICE_FLOW))
REVC_TOP_FLOW = $(subst SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)),SLICE_VIEWS=$(abspath $(REVC_SLICE_VIEWS)),\
  $(subst WORK_HOME=$(CURDIR)/$(TOP_BUILD),WORK_HOME=$(CURDIR)/$(REVC_TOP_WORK),$(TOP_FLOW)))

$(REVC_SLICE_RESULTS)/6_final.gds: $(REVC_SLICE_RESULTS)/6_final.def
	@mkdir -p $(foreach kind,logs objects reports,$(REVC_SLICE_WORK)/$(kind)/asap7/rlu_slice/base)
	$(REVC_SLICE_FLOW) do-gds

$(REVC_TOP_WORK)/floorplan/floorplan.mk: $(TOP_FLOORPLAN)/floorplan.mk
	$(COPY)

$(REVC_TOP_RESULTS)/6_final.gds: $(REVC_TOP_RESULTS)/6_final.def $(REVC_SLICE_VIEWS)/rlu_slice.gds \
  $(REVC_TOP_WORK)/floorplan/floorplan.mk
	@mkdir -p $(foreach kind,logs objects reports,$(REVC_TOP_WORK)/$(kind)/asap7/rlu_top/base)
	$(REVC_TOP_FLOW) do-gds

# Timing views, one session a corner, and the abstract with the slow one, as for the released levels
$(REVC_SLICE_VIEWS)/rlu_slice_%.lib: $(REVC_SLICE_RESULTS)/6_final.odb $(REVC_SLICE_VIEWS)/rlu_slice.spef $(SLICE_VIEW_SDC) \
  flow/rlu_slice/write_views.tcl flow/rlu_slice/keepout_shapes.tcl flow/rlu_slice/open_keepouts.py
	@mkdir -p $(@D)
	@echo "views: revision C rlu_slice_$*.lib, log in $(@D)/views_$*.log"
	@VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_LIBS="$(VIEW_LIBS_$*)" ODB=$< SPEF=$(REVC_SLICE_VIEWS)/rlu_slice.spef \
	VIEW_SDC=$(abspath $(SLICE_VIEW_SDC)) $(if $(filter SS,$*),VIEW_LEF=1) \
	$(PNR_TOOL) -exit -no_splash -threads $(NUM_CORES) flow/rlu_slice/write_views.tcl > $(@D)/views_$*.log 2>&1 \
	  || (tail $(@D)/views_$*.log; exit 1)

$(REVC_SLICE_VIEWS)/rlu_slice.lef: $(REVC_SLICE_VIEWS)/rlu_slice_SS.lib

REVC_TOP_VIEW_LIBS_SS = $(SYNTH_CELL_LIBS) $(REVC_SLICE_VIEWS)/rlu_slice_SS.lib
REVC_TOP_VIEW_LIBS_FF = $(TOP_FAST_LIBS) $(REVC_SLICE_VIEWS)/rlu_slice_FF.lib
REVC_TOP_VIEW_LIBS_TT = $(subst _SS_,_TT_,$(SYNTH_CELL_LIBS)) $(REVC_SLICE_VIEWS)/rlu_slice_TT.lib
$(REVC_TOP_VIEWS)/rlu_top_%.lib: $(REVC_TOP_RESULTS)/6_final.odb $(REVC_TOP_VIEWS)/rlu_top.spef $(TOP_VIEW_SDC) $(TOP_SDC) \
  $(REVC_SLICE_VIEWS)/rlu_slice_%.lib flow/rlu_top/write_views.tcl flow/rlu_top/keepouts.tcl \
  flow/rlu_slice/keepout_shapes.tcl flow/rlu_slice/open_keepouts.py flow/rlu_top/open_corridors.py $(SHIP_TOP_ACCESS)
	@mkdir -p $(@D)
	@echo "views: revision C rlu_top_$*.lib, log in $(@D)/views_$*.log"
	@VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_LIBS="$(REVC_TOP_VIEW_LIBS_$*)" ODB=$< SPEF=$(REVC_TOP_VIEWS)/rlu_top.spef \
	VIEW_SDC=$(abspath $(TOP_VIEW_SDC)) $(if $(filter SS,$*),VIEW_LEF=1) \
	$(PNR_TOOL) -exit -no_splash -threads $(TOP_THREADS) flow/rlu_top/write_views.tcl > $(@D)/views_$*.log 2>&1 \
	  || (tail $(@D)/views_$*.log; exit 1)
	$(if $(filter SS,$*),$(PYTHON) flow/rlu_top/open_corridors.py $(@D)/rlu_top.lef --macro rlu_top \
	  --access $(SHIP_TOP_ACCESS) --cut $(MONITOR_SUPPLY_CUT))

$(REVC_TOP_VIEWS)/rlu_top.lef: $(REVC_TOP_VIEWS)/rlu_top_SS.lib

# Worst setup at SS and hold at FF into the changed endpoints, on revision B's layout and on the ECO's, each with its
# parasitics as sign-off extracts them
REVC_PATHS = @mkdir -p $(@D); PATH_LABEL=$(1) PATH_CORNER=$(2) PATH_ODB=$(3) PATH_SPEF=$(4) PATH_LIBS="$(5)" \
  PATH_SDC=$(abspath $(6)) PATH_ENDPOINTS="$(7)" PATH_REPORT=$@ \
  $(PNR_TOOL) -exit -no_splash -threads 2 flow/eco_revb_paths.tcl > $(@:.rpt=.log) 2>&1 || (tail $(@:.rpt=.log); exit 1); \
  head -1 $@

$(REVC_SLICE_WORK)/reports/paths_released_%.rpt: $(REVC_SLICE_START)/6_final.odb $(REVB_SLICE_VIEWS)/rlu_slice.spef \
  flow/eco_revb_paths.tcl
	$(call REVC_PATHS,released,$*,$<,$(REVB_SLICE_VIEWS)/rlu_slice.spef,$(VIEW_LIBS_$*),$(SLICE_SDC),$(REVC_SLICE_PINS))

$(REVC_SLICE_WORK)/reports/paths_eco_%.rpt: $(REVC_SLICE_RESULTS)/6_final.odb $(REVC_SLICE_VIEWS)/rlu_slice.spef flow/eco_revb_paths.tcl
	$(call REVC_PATHS,eco,$*,$<,$(REVC_SLICE_VIEWS)/rlu_slice.spef,$(VIEW_LIBS_$*),$(SLICE_SDC),$(REVC_SLICE_PINS))

$(REVC_TOP_WORK)/reports/paths_released_%.rpt: $(REVC_TOP_START)/6_final.odb $(REVC_TOP_START_VIEWS)/rlu_top.spef \
  flow/eco_revb_paths.tcl
	$(call REVC_PATHS,released,$*,$<,$(REVC_TOP_START_VIEWS)/rlu_top.spef,$(REVB_TOP_VIEW_LIBS_$*),$(TOP_SDC),$(REVC_TOP_PINS))

$(REVC_TOP_WORK)/reports/paths_eco_%.rpt: $(REVC_TOP_RESULTS)/6_final.odb $(REVC_TOP_VIEWS)/rlu_top.spef flow/eco_revb_paths.tcl
	$(call REVC_PATHS,eco,$*,$<,$(REVC_TOP_VIEWS)/rlu_top.spef,$(REVC_TOP_VIEW_LIBS_$*),$(TOP_SDC),$(REVC_TOP_PINS))
