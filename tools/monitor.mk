# Monitor access ECO: router sessions on the released top's final database

# Block the corridors and reroute the nets that cross them, on the database after the slew and hold ECOs
$(MON_RESULTS)/6_final.odb $(MON_RESULTS)/6_final.def $(MON_RESULTS)/6_final.v $(MON_ACCESS) &: \
  $(TOP_RESULTS)/6_final.odb $(TOP_SDC) $(MON_FILES)
	@test "$(GRADE)" = 1200 || (echo "eco: the monitor access ECO belongs to the 1.2 GHz grade"; exit 1)
	@mkdir -p $(MON_RESULTS) $(MON_BUILD)/logs
	@echo "eco: monitor access on $(TOP_RESULTS)/6_final.odb, log in $(MON_BUILD)/logs/eco_monitor.log"
	ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_LIBS="$(SYNTH_CELL_LIBS) $(TOP_SLICE_VIEWS)/rlu_slice_SS.lib" \
	ECO_SDC=$(abspath $(TOP_SDC)) ECO_OUT=$(MON_RESULTS)/6_final ECO_ACCESS=$(MON_ACCESS) \
	$(PNR_TOOL) -exit -no_splash -threads $(MON_THREADS) flow/rlu_top/eco_monitor.tcl \
	  > $(MON_BUILD)/logs/eco_monitor.log 2>&1 || (tail $(MON_BUILD)/logs/eco_monitor.log; exit 1)
	@grep -E "^eco_monitor: |DRT-0199" $(MON_BUILD)/logs/eco_monitor.log | tail -12

# GDS of the ECO's DEF with the slices merged in, by the stock flow's step in the ECO's work folder
MON_FLOW = $(subst WORK_HOME=$(CURDIR)/$(TOP_BUILD),WORK_HOME=$(CURDIR)/$(MON_BUILD),$(TOP_FLOW))

$(MON_RESULTS)/6_final.gds: $(MON_RESULTS)/6_final.def $(TOP_SLICE_VIEWS)/rlu_slice.gds $(MON_BUILD)/floorplan/floorplan.mk
	@mkdir -p $(foreach kind,logs objects reports,$(MON_BUILD)/$(kind)/asap7/rlu_top/base)
	$(MON_FLOW) do-gds

# Timing views, one session a corner as for the released top, then the abstract with the corridors and straps
$(MON_VIEWS)/rlu_top_%.lib: $(MON_RESULTS)/6_final.odb $(MON_VIEWS)/rlu_top.spef $(TOP_VIEW_SDC) $(TOP_SDC) \
  $(TOP_SLICE_VIEWS)/rlu_slice_%.lib flow/rlu_top/write_views.tcl flow/rlu_top/keepouts.tcl \
  flow/rlu_slice/keepout_shapes.tcl flow/rlu_slice/open_keepouts.py flow/rlu_top/open_corridors.py $(MON_ACCESS)
	@mkdir -p $(@D)
	@echo "views: monitor ECO rlu_top_$*.lib, log in $(@D)/views_$*.log"
	@VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_LIBS="$(TOP_VIEW_LIBS_$*)" ODB=$< SPEF=$(MON_VIEWS)/rlu_top.spef \
	VIEW_SDC=$(abspath $(TOP_VIEW_SDC)) $(if $(filter SS,$*),VIEW_LEF=1) \
	$(PNR_TOOL) -exit -no_splash -threads $(TOP_THREADS) flow/rlu_top/write_views.tcl > $(@D)/views_$*.log 2>&1 \
	  || (tail $(@D)/views_$*.log; exit 1)
	$(if $(filter SS,$*),$(PYTHON) flow/rlu_top/open_corridors.py $(@D)/rlu_top.lef --macro rlu_top \
	  --access $(MON_ACCESS) --cut $(MONITOR_SUPPLY_CUT))

$(MON_VIEWS)/rlu_top.lef: $(MON_VIEWS)/rlu_top_SS.lib

# Route 16 signals from a stand-in monitor in each keep-out to the die edge of a chip around the top, on the shipped
# top's abstract and on a copy with one corridor closed, which must fail
check-monitor-route: $(SHIP_TOP_VIEWS)/rlu_top.lef $(SHIP_TOP_ACCESS)
	$(PYTHON) tests/cases/monitor/route_cases.py --router $(PNR_TOOL) --lef $(TECH_LEF) $(firstword $(CELL_LEFS)) \
	  --abstract $(SHIP_TOP_VIEWS)/rlu_top.lef --access $(SHIP_TOP_ACCESS) --out $(CHECK_WORK)/monitor_route
