# Monitor access ECO targets

include flow/rlu_top/monitor.mk

MON_BUILD := build/rlu_top_monitor
MON_RESULTS := $(MON_BUILD)/results/asap7/rlu_top/base
MON_FINAL := $(MON_BUILD)/final
MON_VIEWS := $(MON_BUILD)/views
MON_ACCESS := $(MON_RESULTS)/monitor_access.json
# The ECO's route was made with 6 threads, the count of the top's layout, and repeats exactly at that count
MON_THREADS ?= 6
MON_FILES := flow/rlu_top/monitor.mk flow/rlu_top/eco_monitor.tcl flow/rlu_top/corridors.tcl \
  flow/rlu_top/keepouts.tcl flow/rlu_slice/keepout_shapes.tcl

# The top as shipped, which in the 1.2 GHz grade is the ECO's layout and in the 1.3 GHz grade the top's own
SHIP_TOP_FINAL ?= $(MON_FINAL)
SHIP_TOP_VIEWS ?= $(MON_VIEWS)
SHIP_TOP_ACCESS ?= $(MON_ACCESS)

.PHONY: monitor-final monitor-views monitor-report

monitor-final: $(addprefix $(MON_FINAL)/rlu_top,.def .gds .v .synth.v)
monitor-views: $(addprefix $(MON_VIEWS)/rlu_top,.lef _SS.lib _FF.lib _TT.lib .v _SS.spef _FF.spef _TT.spef)

# Files that sign-off reads. The ECO keeps the netlist, so the synthesized netlist is the released top's.
$(MON_FINAL)/rlu_top.def: $(MON_RESULTS)/6_final.def
	$(COPY)
$(MON_FINAL)/rlu_top.gds: $(MON_RESULTS)/6_final.gds
	$(COPY)
$(MON_FINAL)/rlu_top.v: $(MON_RESULTS)/6_final.v
	$(COPY)
$(MON_FINAL)/rlu_top.synth.v: $(TOP_SYNTH)
	$(COPY)

# The flow's GDS step reads the top's floorplan settings from its own work folder
$(MON_BUILD)/floorplan/floorplan.mk: $(TOP_FLOORPLAN)/floorplan.mk
	$(COPY)

# Netlist and parasitics for integration, extracted as sign-off does
$(MON_VIEWS)/rlu_top.v: $(MON_RESULTS)/6_final.v
	$(COPY)
$(MON_VIEWS)/rlu_top_%.spef: $(MON_VIEWS)/rlu_top.spef
	$(COPY)
$(MON_VIEWS)/rlu_top.spef: $(MON_RESULTS)/6_final.def $(TOP_SLICE_VIEWS)/rlu_slice.lef flow/extract.tcl
	$(call EXTRACT,$(TOP_LEFS),$<)

# Corridors and their nets in the ECO's layout against the released one
monitor-report: $(MON_FINAL)/rlu_top.def
	$(PYTHON) scripts/corridors.py $(TOP_FINAL)/rlu_top.def --lef $(TECH_LEF) $(CELL_LEFS) \
	  $(TOP_SLICE_VIEWS)/rlu_slice.lef --settings flow/rlu_top/monitor.mk
	$(PYTHON) scripts/corridors.py $(MON_FINAL)/rlu_top.def --lef $(TECH_LEF) $(CELL_LEFS) \
	  $(TOP_SLICE_VIEWS)/rlu_slice.lef --settings flow/rlu_top/monitor.mk

# Picture of the keep-out of u_slice_0 with its corridor, drawn from the ECO's DEF
runs/rlu_top_monitor_corridor.png: $(MON_FINAL)/rlu_top.def flow/rlu_top/monitor_picture.tcl
	TOP_LEFS="$(TOP_LEFS)" TOP_DEF=$< TOP_IMAGE=$(MON_BUILD)/corridor_picture.png MONITOR_SLICE=u_slice_0 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/rlu_top/monitor_picture.tcl
	convert $(MON_BUILD)/corridor_picture.png -resize 700x $@

include tools/monitor.mk
