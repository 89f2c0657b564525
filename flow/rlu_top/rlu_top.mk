# Top level targets

TOP_BUILD ?= build/rlu_top
# The slice's views by the path of their own rules, so that a clean checkout finds how to make them
TOP_SLICE_VIEWS ?= $(SLICE_VIEWS)
TOP_SDC ?= constraints/rlu_top.sdc
# The signed-off top was laid out with 6 threads, the count at which the flow repeats it exactly
TOP_THREADS ?= 6
TOP_RTL ?= rtl/rlu_pkg.sv $(filter-out rtl/rlu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

TOP_FLOORPLAN := $(TOP_BUILD)/floorplan
TOP_SYNTH := $(TOP_BUILD)/synth/rlu_top.v
TOP_RESULTS := $(TOP_BUILD)/results/asap7/rlu_top/base
TOP_PLACED := $(TOP_BUILD)/def/3_place.def
TOP_PICTURE := runs/rlu_top_place.png
TOP_SOURCES := $(TOP_BUILD)/power_sources.toml
TOP_CONGESTION := $(TOP_BUILD)/reports/grt_congestion.txt
TOP_FLOW_FILES := flow/settings.mk flow/rlu_top/config.mk \
  $(addprefix flow/rlu_top/,post_floorplan.tcl slice_clock.tcl scan_swap.tcl static_test_mode.tcl spine_regions.tcl pdn.tcl \
  keepouts.tcl) flow/rlu_slice/keepout_shapes.tcl $(TOP_CONFIG) $(TOP_GRADE_FILES)
TOP_PLACE_FILES := flow/rlu_top/pre_global_place.tcl flow/rlu_top/scan_buffers.tcl flow/rlu_top/post_global_place.tcl \
  flow/rlu_top/scan_stitch.tcl $(TOP_FLOORPLAN)/slice_chains.json
TOP_CTS_FILES := $(addprefix flow/rlu_top/,pre_cts.tcl post_cts.tcl slice_clock.tcl repair_constraints.tcl static_test_mode.tcl)
TOP_ROUTE_FILES := flow/rlu_top/pre_global_route.tcl flow/rlu_top/repair_constraints.tcl flow/rlu_top/pre_fillcell.tcl
TOP_FINAL := $(TOP_BUILD)/final
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_SDC ?= constraints/rlu_top_views.sdc
TOP_MODES := func mbist shift capture
TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_VIEWS)/rlu_slice.lef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-views top-report top-picture \
  top-power-sources top-congestion

top-synth: $(TOP_SYNTH)
top-floorplan: $(TOP_BUILD)/def/2_floorplan.def
top-place: $(TOP_PLACED) $(TOP_BUILD)/reports/place_timing.rpt
top-cts: $(TOP_BUILD)/def/4_cts.def $(TOP_BUILD)/reports/cts_timing.rpt
top-grt: $(TOP_BUILD)/reports/grt_timing.rpt
top-route: top-grt $(TOP_RESULTS)/5_route.odb
top-final: $(addprefix $(TOP_FINAL)/rlu_top,.def .gds .v .synth.v) \
  $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/reports/final_$(mode).rpt)
top-views: $(addprefix $(TOP_VIEWS)/rlu_top,.lef _SS.lib _FF.lib _TT.lib .v _SS.spef _FF.spef _TT.spef)
top-picture: $(TOP_PICTURE)
top-power-sources: $(TOP_SOURCES)
top-congestion: $(TOP_CONGESTION)

# Floorplan, pins and grid settings from the slice's outline
$(TOP_FLOORPLAN)/floorplan.mk: flow/rlu_top/floorplan.py flow/rlu_top/pin_order.cfg $(TOP_SLICE_VIEWS)/rlu_slice.lef
	python3 flow/rlu_top/floorplan.py --slice-lef $(TOP_SLICE_VIEWS)/rlu_slice.lef \
	  --pin-order flow/rlu_top/pin_order.cfg --out $(TOP_FLOORPLAN)

# Files that sign-off reads
$(TOP_FINAL)/rlu_top.def: $(TOP_RESULTS)/6_final.def
	$(COPY)
$(TOP_FINAL)/rlu_top.gds: $(TOP_RESULTS)/6_final.gds
	$(COPY)
$(TOP_FINAL)/rlu_top.v: $(TOP_RESULTS)/6_final.v
	$(COPY)
$(TOP_FINAL)/rlu_top.synth.v: $(TOP_SYNTH)
	$(COPY)

# Netlist and parasitics for integration. The kit has one set of extraction rules, so every corner gets the same
# parasitics.
$(TOP_VIEWS)/rlu_top.v: $(TOP_RESULTS)/6_final.v
	$(COPY)
$(TOP_VIEWS)/rlu_top_%.spef: $(TOP_VIEWS)/rlu_top.spef
	$(COPY)

# Extract the final layout as sign-off does, for the timing views and the hand-off
$(TOP_VIEWS)/rlu_top.spef: $(TOP_RESULTS)/6_final.def $(TOP_SLICE_VIEWS)/rlu_slice.lef flow/extract.tcl
	$(call EXTRACT,$(TOP_LEFS),$<)

# Trace the slice's chains, whose lengths the top segments are balanced against
$(TOP_FLOORPLAN)/slice_chains.json: $(TOP_SLICE_VIEWS)/rlu_slice.v scripts/chain_balance.py
	@mkdir -p $(@D)
	python3 scripts/chain_balance.py $< --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --end-latch --json $@

# Channels, rows and utilization of the placed top
top-report: $(TOP_PLACED)
	python3 flow/rlu_top/report_floorplan.py --def $(TOP_PLACED) $(addprefix --lef ,$(CELL_LEFS) $(TOP_SLICE_VIEWS)/rlu_slice.lef)

# Bump feed points for the IR analysis
$(TOP_SOURCES): $(TOP_PLACED) flow/rlu_top/power_sources.py flow/rlu_top/floorplan.py
	python3 flow/rlu_top/power_sources.py --def $(TOP_PLACED) --out $@

# Layout pictures, drawn large so that the spine cells show, then reduced
$(TOP_PICTURE): $(TOP_PLACED) flow/rlu_top/picture.tcl
	TOP_LEFS="$(TOP_LEFS)" TOP_DEF=$(TOP_PLACED) TOP_IMAGE=$(TOP_BUILD)/def/picture.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/rlu_top/picture.tcl
	convert $(TOP_BUILD)/def/picture.png -resize 1000x $@

runs/rlu_top_route.png: $(TOP_RESULTS)/6_final.def flow/rlu_top/picture.tcl
	TOP_LEFS="$(TOP_LEFS)" TOP_DEF=$< TOP_IMAGE=$(TOP_BUILD)/def/route_picture.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/rlu_top/picture.tcl
	convert $(TOP_BUILD)/def/route_picture.png -resize 1000x $@

# Congestion picture of the spine after global routing, beside an earlier run's map when one is given
TOP_CONGESTION_BEFORE ?=
runs/rlu_top_congestion.png: $(TOP_CONGESTION) scripts/congestion_map.py
	python3 scripts/congestion_map.py $(TOP_CONGESTION_BEFORE) $< --floorplan $(TOP_FLOORPLAN)/floorplan.json --png $@

include tools/top.mk

# The corridors and straps that the grid step writes for the abstract, in a grade with the corridors in its floorplan
ifneq ($(TOP_MONITOR_ACCESS),)
$(TOP_MONITOR_ACCESS): | $(TOP_RESULTS)/2_floorplan.odb
	@test -f $@ || (echo "the floorplan step wrote no $@"; exit 1)
endif
