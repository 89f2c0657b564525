# Partridge-RLU build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad

# Speed grade: 1200 by default, or 1300 for the 1.3 GHz grade in build folders of its own
GRADE ?= 1200
ifeq ($(GRADE),1300)
include grade_1300.mk
else ifneq ($(GRADE),1200)
$(error GRADE must be 1200 or 1300, not $(GRADE))
endif

.PHONY: all slice slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-views slice-pictures
all: slice slice-pictures

# Kit views
SRAM_MASTERS := fakeram_32x46 fakeram7_128x64 fakeram_256x64 fakeram7_256x34
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)

# Slice sources and work folder
SLICE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rlu_slice.json"))["files"]))')
SLICE_SDC ?= constraints/rlu_slice.sdc
SLICE_WORK ?= $(BUILD)/rlu_slice
SLICE_NETLIST := $(SLICE_WORK)/synth/rlu_slice.v
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/rlu_slice/base
SLICE_FLOORPLAN := $(SLICE_WORK)/floorplan/floorplan.mk $(SLICE_WORK)/floorplan/macros.tcl
SLICE_FLOW_FILES := flow/settings.mk flow/rlu_slice/config.mk $(SLICE_CONFIG) flow/rlu_slice/pin_order.cfg \
  $(addprefix flow/rlu_slice/,keepout.tcl macro_halo.tcl readback_regions.tcl post_macro_place.tcl pdn.tcl pins.tcl \
  post_floorplan.tcl post_global_place.tcl scan_swap.tcl scan_stitch.tcl)
SLICE_CTS_FILES := $(addprefix flow/rlu_slice/,pre_cts.tcl post_cts.tcl scan_reorder.tcl repair_constraints.tcl)
SLICE_ROUTE_FILES := flow/rlu_slice/pre_global_route.tcl flow/rlu_slice/repair_constraints.tcl
SLICE_FINAL := $(SLICE_WORK)/final
SLICE_VIEWS := $(SLICE_WORK)/views
SLICE_VIEW_SDC ?= constraints/rlu_slice_views.sdc
SLICE_LIMITS ?= signoff/rlu_slice.limits.toml
SLICE_MODES := func mbist shift capture

# Last stage that `make slice` reaches
SLICE_STAGE ?= place

include tools/tools.mk

slice: slice-$(SLICE_STAGE)

slice-synth: $(SLICE_NETLIST)

slice-floorplan: $(SLICE_WORK)/def/2_floorplan.def

slice-place: $(SLICE_WORK)/def/3_place.def $(SLICE_WORK)/reports/place_timing.rpt

slice-cts: $(SLICE_WORK)/def/4_cts.def $(SLICE_WORK)/reports/cts_timing.rpt

slice-grt: $(SLICE_WORK)/reports/grt_timing.rpt

slice-route: slice-grt $(SLICE_WORK)/def/5_route.def

slice-final: $(addprefix $(SLICE_FINAL)/rlu_slice,.def .gds .v .synth.v) \
  $(foreach mode,$(SLICE_MODES),$(SLICE_WORK)/reports/final_$(mode).rpt)

slice-views: $(addprefix $(SLICE_VIEWS)/rlu_slice,.lef _SS.lib _FF.lib _TT.lib .gds .v _SS.spef _FF.spef _TT.spef)

# Files that sign-off reads
COPY = @mkdir -p $(@D) && cp $< $@ && echo "copied $@"
$(SLICE_FINAL)/rlu_slice.def: $(SLICE_RESULTS)/6_final.def
	$(COPY)
$(SLICE_FINAL)/rlu_slice.gds: $(SLICE_RESULTS)/6_final.gds
	$(COPY)
$(SLICE_FINAL)/rlu_slice.v: $(SLICE_RESULTS)/6_final.v
	$(COPY)
$(SLICE_FINAL)/rlu_slice.synth.v: $(SLICE_NETLIST)
	$(COPY)

# Views for the top. The kit has one set of extraction rules, so every corner gets the same parasitics.
$(SLICE_VIEWS)/rlu_slice.gds: $(SLICE_RESULTS)/6_final.gds
	$(COPY)
$(SLICE_VIEWS)/rlu_slice.v: $(SLICE_RESULTS)/6_final.v
	$(COPY)
$(SLICE_VIEWS)/rlu_slice_%.spef: $(SLICE_VIEWS)/rlu_slice.spef
	$(COPY)

# Extract the final layout with OpenROAD and the platform's via resistances, as sign-off does, for the timing views
# and the hand-off. The flow's own extraction read the top's clock tree 12 ps faster than sign-off's, and the views
# written on it were optimistic at the ports (runs/timing_models.rst).
EXTRACT = @mkdir -p $(@D) && EXTRACT_LEFS="$(1)" EXTRACT_DEF=$(2) EXTRACT_RC=$(PLATFORM_DIR)/setRC.tcl \
  EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_SPEF=$@ $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl \
  > $(@:.spef=_extract.log) 2>&1 || (tail $(@:.spef=_extract.log); exit 1); grep '^extract: wrote' $(@:.spef=_extract.log)

$(SLICE_VIEWS)/rlu_slice.spef: $(SLICE_RESULTS)/6_final.def flow/extract.tcl
	$(call EXTRACT,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS),$<)

# Place the macros from the netlist's data flow, in the outline sized for 53% at RTL freeze. The top is built
# around that outline, so a later netlist keeps it.
SLICE_DIE := 154.224 115.560
$(SLICE_FLOORPLAN) &: $(SLICE_NETLIST) flow/rlu_slice/floorplan.py
	@mkdir -p $(SLICE_WORK)/floorplan
	$(PYTHON) flow/rlu_slice/floorplan.py --netlist $(SLICE_NETLIST) --lef $(CELL_LEFS) $(SRAM_LEFS) --die $(SLICE_DIE) \
	  --tcl $(SLICE_WORK)/floorplan/macros.tcl --mk $(SLICE_WORK)/floorplan/floorplan.mk

# Pictures of the floorplan and the placement
slice-pictures: runs/rlu_slice_floorplan.png runs/rlu_slice_place.png runs/rlu_slice_route.png

runs/rlu_slice_floorplan.png: $(SLICE_WORK)/def/2_floorplan.def flow/picture.tcl
runs/rlu_slice_place.png: $(SLICE_WORK)/def/3_place.def flow/picture.tcl
runs/rlu_slice_route.png: $(SLICE_RESULTS)/6_final.def flow/picture.tcl
runs/rlu_slice_%.png:
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" DEF=$< PNG=$@ WIDTH=700 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(SLICE_WORK)/def/picture_$*.log 2>&1

# Pictures of the 1.3 GHz grade's final layouts, from its own build folders
runs/rlu_slice_1300_route.png: $(BUILD)/rlu_slice_1300/results/asap7/rlu_slice/base/6_final.def flow/picture.tcl

runs/rlu_top_1300_route.png: build/rlu_top_1300/results/asap7/rlu_top/base/6_final.def flow/rlu_top/picture.tcl
	TOP_LEFS="$(TOP_LEFS)" TOP_DEF=$< TOP_IMAGE=build/rlu_top_1300/def/route_picture.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/rlu_top/picture.tcl
	convert build/rlu_top_1300/def/route_picture.png -resize 1000x $@

# SRAM views for sign-off, with the specification's power in place of the kit's placeholder
SRAM_POWER_VIEWS := $(foreach m,$(SRAM_MASTERS),$(BUILD)/views/sram/$(m).lib)
.PHONY: sram-views
sram-views: $(SRAM_POWER_VIEWS)

$(SRAM_POWER_VIEWS) &: flow/sram_power_views.py
	$(PYTHON) flow/sram_power_views.py --kit-lib-dir $(PLATFORM_DIR)/lib/NLDM --out $(BUILD)/views/sram

# Top level: synthesis with the slice as a black box, floorplan, placement, pictures and bump feed points
include flow/rlu_top/rlu_top.mk
include flow/rlu_top/rlu_top_monitor.mk

# Netlist simulations: scan shift, four-state reset and MBIST
include tools/sim.mk

SIM_SLICE_NETLIST ?= build/rlu_slice/final/rlu_slice.v
SIM_TOP_NETLIST ?= build/rlu_top/final/rlu_top.v
SIM_SLICE_SYNTH ?= build/rlu_slice/synth/rlu_slice.v
SIM_TOP_SYNTH ?= build/rlu_top/synth/rlu_top.v
# Work folders of the simulations, each script's own default unless a grade names a folder
SIM_WORK ?=
sim_out = $(if $(SIM_WORK),--out $(SIM_WORK)/$(1))

.PHONY: sim-scan-slice sim-scan-top sim-xcheck sim-mbist-slice sim-mbist-top sim-selftest sim-placed-netlists

# Rejects a copy with chain 3 cut after 150 flip-flops, in the trace and in simulation (sim-selftest)
sim-scan-slice:
	$(PYTHON) scripts/scan_flush.py --level slice --netlist $(SIM_SLICE_NETLIST) $(call sim_out,scan_slice)

sim-scan-top:
	$(PYTHON) scripts/scan_flush.py --level top --netlist $(SIM_TOP_NETLIST) --slice-netlist $(SIM_SLICE_NETLIST) \
	  $(call sim_out,scan_top)

# Rejects res_valid forced unknown on the slice RTL and csr_err on the top netlist (sim-selftest). Revision B names
# the design descriptions of its patched RTL.
SIM_SLICE_DESIGN ?=
SIM_TOP_DESIGN ?=
sim-xcheck:
	@status=0; \
	$(PYTHON) scripts/xcheck.py --level slice --rtl $(if $(SIM_SLICE_DESIGN),--design $(SIM_SLICE_DESIGN)) $(call sim_out,xcheck_slice_rtl) || status=1; \
	$(PYTHON) scripts/xcheck.py --level slice --netlist $(SIM_SLICE_SYNTH) $(if $(SIM_SLICE_DESIGN),--design $(SIM_SLICE_DESIGN)) \
	  $(call sim_out,xcheck_slice_netlist) || status=1; \
	$(PYTHON) scripts/xcheck.py --level top --rtl $(if $(SIM_TOP_DESIGN),--design $(SIM_TOP_DESIGN)) $(call sim_out,xcheck_top_rtl) || status=1; \
	$(PYTHON) scripts/xcheck.py --level top --netlist $(SIM_TOP_SYNTH) --slice-netlist $(SIM_SLICE_SYNTH) \
	  $(if $(SIM_TOP_DESIGN),--design $(SIM_TOP_DESIGN)) \
	  $(call sim_out,xcheck_top_netlist) || status=1; \
	exit $$status

# Rejects a run that expects the planted fault of macro 12 with the fault left out of the model (sim-selftest)
sim-mbist-slice:
	$(PYTHON) scripts/mbist_netlist.py --level slice --netlist $(SIM_SLICE_NETLIST) $(call sim_out,mbist_slice)

sim-mbist-top:
	$(PYTHON) scripts/mbist_netlist.py --level top --netlist $(SIM_TOP_NETLIST) --slice-netlist $(SIM_SLICE_NETLIST) \
	  $(call sim_out,mbist_top) \
	  --plant 4:6:33:9:0

sim-selftest:
	tests/scan/selftest.sh $(SIM_SLICE_NETLIST) $(SIM_TOP_SYNTH) $(SIM_SLICE_SYNTH)

# Netlists of the placed layouts as they stand, for the checks before the final ones exist
SIM_PLACED_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
SIM_PLACED_NETLIST = NETLIST_LEFS="$(1)" NETLIST_DEF=$(2) NETLIST_OUT=$(3) \
  $(OPENROAD) -exit -no_splash tests/scan/def_netlist.tcl > $(3:.v=.log) 2>&1 || (tail $(3:.v=.log); exit 1)

sim-placed-netlists:
	@mkdir -p build/simchecks
	$(call SIM_PLACED_NETLIST,$(SIM_PLACED_LEFS),$(SLICE_WORK)/def/3_place.def,build/simchecks/rlu_slice_place.v)
	$(call SIM_PLACED_NETLIST,$(SIM_PLACED_LEFS) $(TOP_SLICE_VIEWS)/rlu_slice.lef,$(TOP_PLACED),build/simchecks/rlu_top_place.v)

# Layout checks: floorplan and scan targets, SLVT share, chain balance and clock trees. Each reads the layout as it
# stands and builds nothing, so run the level's flow to the stage first. A missing file fails the check. The
# floorplan checks also read each level's abstract, in which every keep-out must be open, so build the views too.
CHECK_WORK ?= build/checks
CHECK_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
CHECK_SLICE_DEF ?= $(SLICE_WORK)/def/3_place.def
CHECK_SLICE_NETLIST ?= $(SLICE_WORK)/final/rlu_slice.v
CHECK_TOP_DEF ?= $(TOP_PLACED)
CHECK_TOP_NETLIST ?= $(TOP_PLACED)
# The slice views that the top's checks read, which revision B points at its own without touching the top's rules
CHECK_SLICE_VIEWS ?= $(TOP_SLICE_VIEWS)
CHECK_SLICE_LEF = $(CHECK_SLICE_VIEWS)/rlu_slice.lef
CHECK_SLICE_ABSTRACT ?= $(SLICE_VIEWS)/rlu_slice.lef
CHECK_TOP_ABSTRACT ?= $(TOP_VIEWS)/rlu_top.lef
# The monitor access ECO's settings, which hold the top's layout and abstract to the corridors as well
CHECK_TOP_MONITOR ?=

.PHONY: check-slice-floorplan check-top-floorplan check-slvt check-slvt-top check-chains check-clocks check-selftest \
  check-monitor-selftest check-monitor-route
CHECK_MONITOR_JOBS ?= 3
TOP_LIMITS ?= signoff/rlu_top.limits.toml

check-slice-floorplan:
	$(PYTHON) scripts/check_floorplan.py slice $(CHECK_SLICE_DEF) flow/rlu_slice/config.mk --lef $(CHECK_LEFS) \
	  --generated $(SLICE_WORK)/floorplan --limits $(SLICE_LIMITS) --abstract $(CHECK_SLICE_ABSTRACT)

check-top-floorplan:
	$(PYTHON) scripts/check_floorplan.py top $(CHECK_TOP_DEF) flow/rlu_top/config.mk --lef $(CHECK_LEFS) \
	  $(CHECK_SLICE_LEF) --generated $(TOP_FLOORPLAN) --limits $(TOP_LIMITS) \
	  --block rlu_slice=$(CHECK_SLICE_NETLIST) --abstract $(CHECK_TOP_ABSTRACT) \
	  $(if $(CHECK_TOP_MONITOR),--monitor $(CHECK_TOP_MONITOR))

check-slvt:
	$(PYTHON) scripts/slvt_share.py $(CHECK_SLICE_DEF) --lef $(CHECK_LEFS)

# Count the whole block, the top's cells and six times the slice's
check-slvt-top:
	$(PYTHON) scripts/slvt_share.py $(CHECK_TOP_DEF) --lef $(CHECK_LEFS) $(CHECK_SLICE_LEF) \
	  --block rlu_slice=$(CHECK_SLICE_NETLIST)

# Both levels are traced even when the slice fails, and each level's chains are written out for the shift simulation
check-chains:
	@mkdir -p $(CHECK_WORK)
	@status=0; \
	$(PYTHON) scripts/chain_balance.py $(CHECK_SLICE_NETLIST) --lef $(CHECK_LEFS) --end-latch \
	  --json $(CHECK_WORK)/rlu_slice_chains.json || status=1; \
	$(PYTHON) scripts/chain_balance.py $(CHECK_TOP_NETLIST) --lef $(CHECK_LEFS) $(CHECK_SLICE_LEF) \
	  --block rlu_slice=$(CHECK_SLICE_NETLIST) --json $(CHECK_WORK)/rlu_top_chains.json || status=1; \
	exit $$status

# Clock trees at each corner, one session a corner. The kit has one set of extraction rules, so all corners read
# the same parasitics. Without them the wires are estimated on the tree's layer. Run with make -k -j3 to see all six.
CHECK_CORNERS := SS FF TT
CHECK_LIBS_SS := $(SLOW_LIBS)
CHECK_LIBS_FF := $(subst _SS_,_FF_,$(SLOW_LIBS))
CHECK_LIBS_TT := $(subst _SS_,_TT_,$(SLOW_LIBS))
CHECK_SLICE_TREE ?= $(SLICE_RESULTS)/6_final.def
CHECK_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
CHECK_TOP_TREE ?= $(TOP_BUILD)/def/4_cts.def
CHECK_TOP_SPEF ?=
CHECK_TREE_LAYER := $(shell sed -n 's/^export CTS_WIRE_LAYER *= *//p' flow/rlu_slice/config.mk)
CHECK_CLOCK = @mkdir -p $(CHECK_WORK)/clocks; \
  CLOCK_CORNER=$(2) CLOCK_DEF=$(3) CLOCK_SPEF=$(4) CLOCK_LIBS="$(5)" CLOCK_LEFS="$(6)" CLOCK_SDC=$(7) \
  CLOCK_RC=$(PLATFORM_DIR)/setRC.tcl CLOCK_WIRE_LAYER=$(CHECK_TREE_LAYER) CLOCK_OUT=$(CHECK_WORK)/clocks \
  $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl > $(CHECK_WORK)/clocks/$(1)_$(2).log 2>&1; \
  status=$$?; grep '^clock_report' $(CHECK_WORK)/clocks/$(1)_$(2).log; exit $$status

check-clocks: $(foreach corner,$(CHECK_CORNERS),check-clocks-slice-$(corner) check-clocks-top-$(corner))

check-clocks-slice-%:
	$(call CHECK_CLOCK,slice,$*,$(CHECK_SLICE_TREE),$(CHECK_SLICE_SPEF),$(CHECK_LIBS_$*),$(CHECK_LEFS),$(SLICE_SDC))

check-clocks-top-%:
	$(call CHECK_CLOCK,top,$*,$(CHECK_TOP_TREE),$(CHECK_TOP_SPEF),$(CHECK_LIBS_$*) $(CHECK_SLICE_VIEWS)/rlu_slice_$*.lib,\
	  $(CHECK_LEFS) $(CHECK_SLICE_LEF),$(TOP_SDC))

# Each check against the placed slice and a top from its floorplan generator, which must pass, and against bad
# copies written by tests/cases/checks/make_cases.py, each of which must fail on the item it breaks
CHECK_CLOCK_CASE_LIBS := $(foreach lib,$(SLOW_LIBS),$(if $(or $(findstring _SEQ_RVT_,$(lib)),$(findstring _INVBUF_RVT_,$(lib))),$(lib)))

# The top's floorplan check with the monitor corridors, on the ECO's layout and abstract and on bad copies of them
check-monitor-selftest: $(SHIP_TOP_FINAL)/rlu_top.def $(SHIP_TOP_VIEWS)/rlu_top.lef
	$(PYTHON) tests/cases/monitor/selftest.py --def $(SHIP_TOP_FINAL)/rlu_top.def --abstract $(SHIP_TOP_VIEWS)/rlu_top.lef \
	  --netlist $(CHECK_SLICE_NETLIST) --lef $(CHECK_LEFS) $(CHECK_SLICE_LEF) --generated $(TOP_FLOORPLAN) \
	  --settings flow/rlu_top/monitor.mk --out $(CHECK_WORK)/monitor_cases --jobs $(CHECK_MONITOR_JOBS)

check-selftest:
	$(PYTHON) tests/cases/checks/selftest.py --slice-def $(CHECK_SLICE_DEF) --generated $(SLICE_WORK)/floorplan \
	  --lef $(CHECK_LEFS) --cell-lef $(firstword $(CELL_LEFS)) --clock-libs $(CHECK_CLOCK_CASE_LIBS) \
	  --rc $(PLATFORM_DIR)/setRC.tcl --out $(CHECK_WORK)/cases --jobs 4

# Abstracts of the two speed grades, which must have the same outline, pins and obstructions at each level for the
# 1.3 GHz grade to drop in. The 1.2 GHz top is the monitor access ECO's abstract, the one that the hand-off ships.
# Like the checks above, these read the views as they stand and build nothing.
GRADE_WORK := $(CHECK_WORK)/grade_abstracts
GRADE_SLICE_LEF ?= build/rlu_slice/views/rlu_slice.lef
GRADE_SLICE_LEF_1300 ?= build/rlu_slice_1300/views/rlu_slice.lef
GRADE_TOP_LEF ?= build/rlu_top_monitor/views/rlu_top.lef
GRADE_TOP_LEF_1300 ?= build/rlu_top_1300/views/rlu_top.lef

.PHONY: check-grade-abstracts check-grade-abstracts-selftest

# Both levels are compared even when the slice fails
check-grade-abstracts:
	@status=0; \
	$(PYTHON) scripts/compare_abstracts.py $(GRADE_SLICE_LEF) $(GRADE_SLICE_LEF_1300) --macro rlu_slice || status=1; \
	$(PYTHON) scripts/compare_abstracts.py $(GRADE_TOP_LEF) $(GRADE_TOP_LEF_1300) --macro rlu_top || status=1; \
	exit $$status

# The comparison against an unchanged copy of the 1.3 GHz slice abstract, which must pass, and against bad copies
# written by tests/cases/grade_abstracts/make_cases.py, each of which must fail on the difference that it holds
check-grade-abstracts-selftest:
	$(PYTHON) tests/cases/grade_abstracts/selftest.py --abstract $(GRADE_SLICE_LEF_1300) --tech $(TECH_LEF) \
	  --out $(GRADE_WORK)/cases

# Continuous integration. Each step writes its own log under build/ci/logs and prints its result and time. The
# steps that read the placed slice wait for it, and the rest run beside it. The layout steps run their own make
# with -j1, because the stock flow's route rule names several stages in one call, and a parallel make would run
# them at once. Seven steps at a time hold the run to about 15 cores, since a function run, a layout and the check
# self-test take four each, the early runs and the gate cases three, and the other steps one or two.
CI_WORK := build/ci
CI_LOGS := $(CI_WORK)/logs
CI_JOBS ?= 7
CI_THREADS ?= 4
CI_SIGNOFF_CORES ?= 4
# Coverage joins the function checks from RTL freeze on
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_PLACED_DEF = $(SLICE_WORK)/def/3_place.def
CI_MODES := func mbist shift capture
CI_STEPS := model slice-function slice-place top-place top-function $(addprefix gate-,$(CI_MODES)) gate-selftest \
  equivalence early-slice early-top slice-floorplan slvt checks-selftest shift-liberty top-place-1300 early-slice-1300 \
  early-top-1300 grade-abstracts-selftest revc-function
CI_VERDICTS := ^(PASS|FAIL|N/A) |^SIGNOFF

include tools/equivalence.mk

.PHONY: ci ci-gate $(addprefix ci-,$(CI_STEPS))

# Run one step with its log, and print its result, its time and the log's lines that match the third argument
CI_STEP = @mkdir -p $(CI_LOGS); start=$$(date +%s); echo "ci: $(1) started"; \
  ( $(2) ) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; seconds=$$(($$(date +%s) - start)); \
  if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
  echo "$$result $$seconds" > $(CI_LOGS)/$(1).result; \
  report="ci: $(1) $$result in $$seconds s, log in $(CI_LOGS)/$(1).log"; \
  lines=$$(grep -E '$(3)' $(CI_LOGS)/$(1).log | sed 's/^/ci:   /'); \
  if [ $$status -ne 0 ] && [ -z "$$lines" ]; then lines=$$(tail -n 15 $(CI_LOGS)/$(1).log | sed 's/^/ci:   /'); fi; \
  printf '%s\n' "$$report" $${lines:+"$$lines"}; exit $$status

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@echo "ci: $(words $(CI_STEPS)) steps, at most $(CI_JOBS) at a time, logs in $(CI_LOGS)"
	@start=$$(date +%s); $(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS)); status=$$?; \
	failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_LOGS)/$$step.result ]; then read result seconds < $(CI_LOGS)/$$step.result; \
	  else result="not run"; seconds=-; fi; \
	  [ "$$result" = PASS ] || failed=$$((failed + 1)); \
	  printf 'ci: %-16s %-8s %6s s\n' $$step "$$result" $$seconds; \
	done; \
	seconds=$$(($$(date +%s) - start)); \
	if [ $$failed -eq 0 ] && [ $$status -eq 0 ]; then echo "ci: PASS in $$seconds s"; \
	else echo "ci: FAIL in $$seconds s, $$failed of $(words $(CI_STEPS)) steps failed or did not run"; exit 1; fi

# Model and function
ci-model:
	$(call CI_STEP,model,$(PYTHON) model/test_model.py,MODEL TEST)

ci-slice-function: $(SRAM_POWER_VIEWS)
	$(call CI_STEP,slice-function,signoff run signoff/rlu_slice.toml --only $(CI_FUNCTION_CHECKS) \
	  --out $(CI_WORK)/slice_function -j $(CI_SIGNOFF_CORES),$(CI_VERDICTS))

# Revision C's RTL and testbench, patched into a copy, with its mutants and coverage
ci-revc-function: $(SRAM_POWER_VIEWS)
	$(call CI_STEP,revc-function,$(MAKE) --no-print-directory revc-source && \
	  signoff run signoff/rlu_slice_revc.toml --only $(CI_FUNCTION_CHECKS) \
	  --out $(CI_WORK)/revc_function -j $(CI_SIGNOFF_CORES),$(CI_VERDICTS))

# The top's configuration includes the bump feed points, which are taken from its placed layout
ci-top-function: ci-top-place $(SRAM_POWER_VIEWS)
	$(call CI_STEP,top-function,signoff run signoff/rlu_top.toml --only $(CI_FUNCTION_CHECKS) \
	  --out $(CI_WORK)/top_function -j $(CI_SIGNOFF_CORES),$(CI_VERDICTS))

# Slice layout through global placement
ci-slice-place:
	$(call CI_STEP,slice-place,$(MAKE) --no-print-directory -j1 slice-place NUM_CORES=$(CI_THREADS),^(wns|tns|utilization))

# Slice views, then top synthesis and placement with its feed points. The slice's views are built first, because
# the top's rules name only some of them, and by another path.
ci-top-place: ci-slice-place
	$(call CI_STEP,top-place,$(MAKE) --no-print-directory -j1 slice-views NUM_CORES=$(CI_THREADS) && \
	  $(MAKE) --no-print-directory -j1 top-power-sources TOP_THREADS=$(CI_THREADS),^(synth:|worst|tns|overflow|sources:))

# Take the clock gate's held-open fall arc condition off a copy of the sequential Liberty, with the script that the
# hand-off set ships. With the condition, the timer passes no rising edge through a gate whose test enable is held
# at 1 in shift, and leaves that gate's registers unclocked.
CI_GATE_LIBS := $(foreach lib,$(SLOW_LIBS),$(if $(findstring _SEQ_,$(lib)),$(CI_WORK)/liberty/$(notdir $(lib)),$(lib)))

$(CI_WORK)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/shift_liberty.py
	@$(PYTHON) scripts/shift_liberty.py --kit $< --out $(@D)

# Flow gate in each mode: constraints matched and complete, macros legal, supplies connected
CI_GATE = SIGNOFF_MODE=$(1) FLOW_GATE_DEF=$(CI_PLACED_DEF) FLOW_GATE_SDC=$(SLICE_SDC) FLOW_GATE_LEFS="$(CHECK_LEFS)" \
  FLOW_GATE_LIBS="$(CI_GATE_LIBS)" $(OPENROAD) -no_init -no_splash -exit scripts/flow_gate.tcl

ci-gate: $(addprefix ci-gate-,$(CI_MODES))

$(addprefix ci-gate-,$(CI_MODES)): ci-gate-%: ci-slice-place $(CI_GATE_LIBS)
	$(call CI_STEP,gate-$*,$(call CI_GATE,$*),^flow_gate: (PASS|FAIL))

# The gate against bad copies of the placed slice and its constraints
ci-gate-selftest: ci-slice-place $(CI_GATE_LIBS)
	$(call CI_STEP,gate-selftest,$(PYTHON) tests/cases/ci/gate_cases.py --def $(CI_PLACED_DEF) --sdc $(SLICE_SDC) \
	  --lef $(CHECK_LEFS) --lib $(CI_GATE_LIBS) --out $(CI_WORK)/gate_cases --openroad $(OPENROAD) --jobs 3,^gate_cases)

# Placed netlist against the RTL, with registers matched freely and then one to one
ci-equivalence: ci-slice-place
	$(call CI_STEP,equivalence,$(MAKE) --no-print-directory -j1 equivalence-slice EQ_WORK=$(CI_WORK)/equivalence \
	  EQ_THREADS=2 && $(MAKE) --no-print-directory -j1 equivalence-slice EQ_WORK=$(CI_WORK)/equivalence_paired \
	  EQ_THREADS=2 EQ_REGISTERS=paired,$(EQUIVALENCE_LINES))

# Early sign-off: the slice on its placed layout, the top on its synthesized netlist
ci-early-slice: ci-slice-place $(SRAM_POWER_VIEWS)
	$(call CI_STEP,early-slice,signoff run signoff/rlu_slice.toml --early $(CI_PLACED_DEF) --out $(CI_WORK)/slice_early \
	  -j 3,$(CI_VERDICTS))

ci-early-top: ci-top-place $(SRAM_POWER_VIEWS)
	$(call CI_STEP,early-top,signoff run signoff/rlu_top.toml --early $(TOP_SYNTH) --out $(CI_WORK)/top_early \
	  -j 3,$(CI_VERDICTS))

# The 1.3 GHz grade: its slice placed and its views built, then its top synthesized and placed, each level's early
# sign-off, and the abstract comparison against its bad copies of the grade's slice abstract
ci-top-place-1300:
	$(call CI_STEP,top-place-1300,$(MAKE) --no-print-directory -j1 GRADE=1300 slice-place slice-views NUM_CORES=$(CI_THREADS) && \
	  $(MAKE) --no-print-directory -j1 GRADE=1300 top-power-sources TOP_THREADS=$(CI_THREADS),^(synth:|worst|tns|overflow|sources:))

ci-early-slice-1300: ci-top-place-1300 $(SRAM_POWER_VIEWS)
	$(call CI_STEP,early-slice-1300,signoff run signoff/rlu_slice_1300.toml --early build/rlu_slice_1300/def/3_place.def \
	  --out $(CI_WORK)/slice_1300_early -j 3,$(CI_VERDICTS))

ci-early-top-1300: ci-top-place-1300 $(SRAM_POWER_VIEWS)
	$(call CI_STEP,early-top-1300,signoff run signoff/rlu_top_1300.toml --early build/rlu_top_1300/synth/rlu_top.v \
	  --out $(CI_WORK)/top_1300_early -j 3,$(CI_VERDICTS))

ci-grade-abstracts-selftest: ci-top-place-1300
	$(call CI_STEP,grade-abstracts-selftest,$(MAKE) --no-print-directory -j1 check-grade-abstracts-selftest \
	  GRADE_WORK=$(CI_WORK)/grade_abstracts,^selftest: (PASS|FAIL)|: FAIL)

# Floorplan, scan and SLVT targets of the placed slice, and those checks against their own bad inputs. The
# floorplan check reads the slice's abstract, so it waits for the step that builds the slice's views.
ci-slice-floorplan: ci-top-place
	$(call CI_STEP,slice-floorplan,$(MAKE) --no-print-directory -j1 check-slice-floorplan,^check_floorplan: (PASS|FAIL)|: FAIL)

ci-slvt: ci-slice-place
	$(call CI_STEP,slvt,$(MAKE) --no-print-directory -j1 check-slvt,^slvt_share: SLVT .*: (PASS|FAIL))

ci-checks-selftest: ci-slice-place
	$(call CI_STEP,checks-selftest,$(MAKE) --no-print-directory -j1 check-selftest,^selftest: (PASS|FAIL)|: FAIL:)

# The shipped edit of the sequential Liberty for shift timing, against its own good and bad inputs
ci-shift-liberty:
	$(call CI_STEP,shift-liberty,$(MAKE) --no-print-directory -j1 shift-liberty-selftest \
	  SHIFT_LIBERTY_CASES=$(CI_WORK)/shift_liberty_cases,^selftest: (PASS|FAIL)|: FAIL)

# Flat timing of the whole hierarchy: both levels' final netlists and parasitics and the top's constraints, one mode
# and one corner a session. Each level is read as its last sign-off run wrote it, so that the parasitics are sign-off's
# own extraction and the figures compare with that run's. The flow's extraction read a path inside the slice 7 ps
# worse. Point FLAT_TOP_SIGNOFF or FLAT_SLICE_SIGNOFF at another run's folder to time that layout.
FLAT_WORK ?= build/flat/timing
FLAT_MODES := func mbist shift capture
FLAT_CORNERS := SS FF
FLAT_JOBS ?= 4
FLAT_THREADS ?= 2
FLAT_STA ?= sta
FLAT_TOP_SIGNOFF ?= build/signoff/rlu_top
FLAT_SLICE_SIGNOFF ?= build/signoff/rlu_slice
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_SIGNOFF)/parasitics/CORNER.spef
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_SIGNOFF)/layout/final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_SIGNOFF)/parasitics/CORNER.spef
FLAT_SLICE_RUN ?= $(FLAT_SLICE_SIGNOFF)/report.json
FLAT_TOP_RUN ?= $(FLAT_TOP_SIGNOFF)/report.json
FLAT_MARGIN_PS ?= 0
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

# Take the clock gate's held-open fall arc condition off copies of the sequential libraries, as for the CI gate, so
# that the registers behind a gate whose test enable is held at 1 stay clocked
FLAT_CELL_LIBS_SS := $(foreach lib,$(SYNTH_CELL_LIBS),$(if $(findstring _SEQ_,$(lib)),$(FLAT_WORK)/liberty/$(notdir $(lib)),$(lib)))
FLAT_CELL_LIBS_FF := $(subst _SS_,_FF_,$(FLAT_CELL_LIBS_SS))
FLAT_SEQ_LIBS := $(filter $(FLAT_WORK)/%,$(FLAT_CELL_LIBS_SS) $(FLAT_CELL_LIBS_FF))

$(FLAT_WORK)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/shift_liberty.py
	$(PYTHON) scripts/shift_liberty.py --kit $< --out $(@D)

.PHONY: check-flat-timing $(FLAT_SESSIONS)

# Run every session, then print one table and the verdict. A session that stops without its line counts as failed.
check-flat-timing: $(FLAT_SEQ_LIBS)
	@mkdir -p $(FLAT_WORK)
	@rm -f $(FLAT_WORK)/*.summary
	@echo "flat_timing: $(words $(FLAT_SESSIONS)) sessions, $(FLAT_JOBS) at a time, logs in $(FLAT_WORK)"
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(FLAT_SESSIONS); \
	echo "flat_timing: slack in ps, each part's WNS from the worst path to each endpoint"; \
	printf 'flat_timing: %-7s %-6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %s\n' mode corner setup TNS slice top across \
	  ports hold TNS slice top across ports result; \
	passed=0; \
	for session in $(FLAT_SESSIONS); do \
	  line=$$(cat $(FLAT_WORK)/$$(echo $${session#flat-timing-} | tr - _).summary 2>/dev/null) || \
	    line="$$(echo $${session#flat-timing-} | tr - ' ') - - - - - - - - - - - - FAIL"; \
	  printf 'flat_timing: %-7s %-6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %s\n' $$line; \
	  case "$$line" in *PASS) passed=$$((passed + 1));; esac; \
	done; \
	if [ $$passed -eq $(words $(FLAT_SESSIONS)) ]; then echo "flat_timing: PASS"; \
	else echo "flat_timing: FAIL, $$passed of $(words $(FLAT_SESSIONS)) sessions passed"; exit 1; fi

$(FLAT_SESSIONS): flat-timing-%: $(FLAT_SEQ_LIBS)
	@mkdir -p $(FLAT_WORK)
	@echo "flat_timing: $(subst -, ,$*) started"
	@corner=$(word 2,$(subst -, ,$*)); \
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_WORK) FLAT_SDC=$(TOP_SDC) \
	FLAT_LIBS="$(FLAT_CELL_LIBS_$(word 2,$(subst -, ,$*))) $(SYNTH_SRAM_LIBS)" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_SLICE_SPEF=$(subst CORNER,$$corner,$(FLAT_SLICE_SPEF)) FLAT_SLICE_RUN=$(FLAT_SLICE_RUN) \
	FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_MARGIN_PS=$(FLAT_MARGIN_PS) \
	$(FLAT_STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_WORK)/$*.log 2>&1; \
	status=$$?; grep '^flat_timing' $(FLAT_WORK)/$*.log; exit $$status

# Timing gap of a build's final layouts at the 1.3 GHz grade's period: each level alone in every mode at SS and FF,
# the failing endpoints by class, and each port's paths against its budget. The top is the monitor access ECO's
# layout, which ships. The same layouts are also timed with the 1.2 GHz constraints in func, and those figures must
# equal the build's own sign-off runs. In the 1.3 GHz grade the target reads the grade's own runs, so that the same
# tables give the classes of its final layouts and the reference is the grade's own sign-off.
GAP_RELEASE_BUILD ?= build
GAP_WORK ?= build/grade_gap
GAP_JOBS ?= 4
GAP_THREADS ?= 2
GAP_STA ?= sta
GAP_SLICE_SIGNOFF ?= $(GAP_RELEASE_BUILD)/signoff/rlu_slice
GAP_TOP_SIGNOFF ?= $(GAP_RELEASE_BUILD)/signoff/rlu_top_monitor
GAP_SLICE_MODEL ?= $(GAP_RELEASE_BUILD)/rlu_slice/views/rlu_slice_CORNER.lib
GAP_REFERENCE_SDC ?= constraints/rlu_slice.sdc constraints/rlu_top.sdc
GAP_CELL_LIBS_SS := $(foreach lib,$(SYNTH_CELL_LIBS),$(if $(findstring _SEQ_,$(lib)),$(GAP_WORK)/liberty/$(notdir $(lib)),$(lib)))
GAP_CELL_LIBS_FF := $(subst _SS_,_FF_,$(GAP_CELL_LIBS_SS))
GAP_SEQ_LIBS := $(filter $(GAP_WORK)/%,$(GAP_CELL_LIBS_SS) $(GAP_CELL_LIBS_FF))

$(GAP_WORK)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/shift_liberty.py
	$(PYTHON) scripts/shift_liberty.py --kit $< --out $(@D)

.PHONY: grade-gap
grade-gap: $(GAP_SEQ_LIBS)
	$(PYTHON) scripts/grade_gap.py --sta $(GAP_STA) --threads $(GAP_THREADS) --jobs $(GAP_JOBS) --work $(GAP_WORK) \
	  --slice-signoff $(GAP_SLICE_SIGNOFF) --top-signoff $(GAP_TOP_SIGNOFF) --slice-model $(GAP_SLICE_MODEL) \
	  --libs-ss $(GAP_CELL_LIBS_SS) --libs-ff $(GAP_CELL_LIBS_FF) --sram-libs $(SYNTH_SRAM_LIBS) \
	  --blocks $(SRAM_MASTERS) rlu_slice --sdc constraints/rlu_slice_1300.sdc constraints/rlu_top_1300.sdc \
	  --reference-sdc $(GAP_REFERENCE_SDC)

# Port constraints, timing model check and the hand-off set for chip integration
include handoff.mk

# Revision B, made as ECOs on the released databases
include eco/revb/revb.mk
include eco/revc/revc.mk

# Sign-off from a clean checkout: both levels to GDS and views, the monitor access ECO on the top's final database
# with its views, the sign-off command on the slice and then on the released top and on the ECO's configuration,
# whose levels checks read the slice's run, the ECO's MBIST workload for IR drop, and the project's own checks on the
# final layouts, the ECO's at the top. Once the build has passed, every step runs even when an earlier one fails, so
# that one run lists every failure. The two top runs, the MBIST run and the checks that need no sign-off run go side
# by side. Flat timing reads the slice's and the ECO's sign-off parasitics, so it comes last. A full sign-off run
# passes only on its own PASS, because OPEN also exits 0, with its misses on the pending list. The MBIST run, cut to
# power and IR drop, passes on PARTIAL with no failed check. SIGNOFF_FLAGS passes --record or --release to the three
# full runs.
SIGNOFF_LOGS ?= build/signoff_steps
SIGNOFF_JOBS ?= 8
# The two top runs go side by side, with this many jobs each
SIGNOFF_TOP_JOBS ?= 5
SIGNOFF_SIDE_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_BUILD ?= sram-views slice-place slice-final slice-views top-place top-cts top-power-sources top-final top-views \
  monitor-final monitor-views
# The configurations: the slice, the top as laid out, the ECO's when the grade has one, and the shipped top, whose
# layout the MBIST workload, the checks and flat timing read
SIGNOFF_SLICE_CONFIG ?= signoff/rlu_slice.toml
SIGNOFF_TOP_CONFIG ?= signoff/rlu_top.toml
SIGNOFF_MONITOR_CONFIG ?= signoff/rlu_top_monitor.toml
SIGNOFF_SHIP_CONFIG ?= signoff/rlu_top_monitor.toml
SIGNOFF_SHIP_RUN := build/signoff/$(basename $(notdir $(SIGNOFF_SHIP_CONFIG)))
# The top names the slice's views by the path of their own rules, so that in a clean checkout it finds how to make them
SIGNOFF_BUILD_COMMAND = $(MAKE) --no-print-directory -j1 $(SIGNOFF_BUILD) TOP_SLICE_VIEWS=$(SLICE_VIEWS)
SIGNOFF_RUN_LINES := ^(SIGNOFF|FAIL|ERROR)[ ]
SIGNOFF_CHECK_LINES := ^[a-z_]+: (PASS|FAIL)
SIGNOFF_MBIST_IR := signoff run $(SIGNOFF_SHIP_CONFIG) -D workload=mbist --only power,ir \
  --out $(SIGNOFF_SHIP_RUN)_mbist_ir -j $(SIGNOFF_SIDE_JOBS)
SIGNOFF_SIDE_CHECKS := sim-scan-slice sim-scan-top sim-xcheck sim-mbist-slice sim-mbist-top check-slice-floorplan \
  check-top-floorplan check-monitor-selftest check-monitor-route check-slvt check-slvt-top check-chains check-clocks
# A check that also reads the other grade's build, which comes after flat timing
SIGNOFF_LAST_CHECK ?=
SIGNOFF_CHECKS := $(SIGNOFF_SIDE_CHECKS) check-flat-timing $(SIGNOFF_LAST_CHECK)
SIGNOFF_STEPS := build signoff-slice signoff-top $(if $(SIGNOFF_MONITOR_CONFIG),signoff-monitor) signoff-mbist-ir \
  $(SIGNOFF_CHECKS)

# The checks read the final layouts, not the placed ones that they read by default, and at the top the ECO's layout,
# abstract and parasitics, with its corridors. Flat timing reads the ECO's sign-off run.
SIGNOFF_CHECK_VARS := CHECK_SLICE_DEF=$(SLICE_FINAL)/rlu_slice.def CHECK_TOP_DEF=$(SHIP_TOP_FINAL)/rlu_top.def \
  CHECK_TOP_NETLIST=$(SHIP_TOP_FINAL)/rlu_top.v CHECK_TOP_TREE=$(SHIP_TOP_FINAL)/rlu_top.def \
  CHECK_TOP_SPEF=$(SHIP_TOP_VIEWS)/rlu_top.spef CHECK_SLICE_TREE=$(SLICE_RESULTS)/6_final.def \
  CHECK_SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef CHECK_TOP_ABSTRACT=$(SHIP_TOP_VIEWS)/rlu_top.lef \
  CHECK_TOP_MONITOR=flow/rlu_top/monitor.mk SIM_TOP_NETLIST=$(SHIP_TOP_FINAL)/rlu_top.v \
  FLAT_TOP_SIGNOFF=$(SIGNOFF_SHIP_RUN)

# Run one step with its log and record its result: the step's name, its command, the pattern of the log lines to
# print, and the verdict that a sign-off run must end on
SIGNOFF_STEP = @start=$$(date +%s); echo "signoff: $(1) started, log in $(SIGNOFF_LOGS)/$(1).log"; \
  ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; status=$$?; seconds=$$(($$(date +%s) - start)); \
  verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p' $(SIGNOFF_LOGS)/$(1).log | tail -n 1); \
  if [ $$status -ne 0 ]; then result=FAIL; \
  elif [ -z "$(4)" ]; then result=PASS; \
  elif [ "$$verdict" = "$(4)" ] && ! grep -q -E '^(FAIL|ERROR) ' $(SIGNOFF_LOGS)/$(1).log; then result=PASS; \
  else result=$${verdict:-FAIL}; fi; \
  echo "$$result $$seconds" > $(SIGNOFF_LOGS)/$(1).result; \
  echo "signoff: $(1) $$result in $$seconds s"; \
  lines=$$(grep -E '$(3)' $(SIGNOFF_LOGS)/$(1).log | sed 's/^/signoff:   /'); \
  if [ $$result != PASS ] && [ -z "$$lines" ]; then lines=$$(tail -n 15 $(SIGNOFF_LOGS)/$(1).log | sed 's/^/signoff:   /'); fi; \
  if [ -n "$$lines" ]; then printf '%s\n' "$$lines"; fi

SIGNOFF_CHECK = $(call SIGNOFF_STEP,$(1),$(MAKE) --no-print-directory $(2) $(1) $(SIGNOFF_CHECK_VARS),$(SIGNOFF_CHECK_LINES))

# Print one line a step, the sign-off verdicts and the overall result
SIGNOFF_SUMMARY = failed=0; \
  for step in $(SIGNOFF_STEPS); do \
    if [ -f $(SIGNOFF_LOGS)/$$step.result ]; then read result seconds < $(SIGNOFF_LOGS)/$$step.result; \
    else result="not run"; seconds=-; fi; \
    [ "$$result" = PASS ] || failed=$$((failed + 1)); \
    printf 'signoff: %-22s %-8s %6s s\n' $$step "$$result" $$seconds; \
  done; \
  grep -h '^SIGNOFF ' $(foreach step,signoff-slice signoff-top signoff-monitor signoff-mbist-ir,\
    $(SIGNOFF_LOGS)/$(step).log) \
    2>/dev/null | sed 's/^/signoff: /'; \
  if [ $$failed -eq 0 ]; then echo "signoff: PASS, every level signed off and every check passed"; \
  else echo "signoff: FAIL, $$failed of $(words $(SIGNOFF_STEPS)) steps did not pass"; exit 1; fi

.PHONY: signoff signoff-revision signoff-top-branch signoff-monitor-branch signoff-side-branch

# The revision that is handed off, revision C. Its build lays out revision A's levels and makes revision B's ECOs on
# them and revision C's on those, so every level reaches GDS from RTL. signoff-revision and signoff-revb sign off
# revisions A and B.
signoff:
	@$(MAKE) --no-print-directory signoff-revc

# One revision's run. Revision B's and revision C's targets run it with their own steps, configurations and work
# folders.
SIGNOFF_REVISION ?= A
signoff-revision:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: grade $(GRADE), revision $(SIGNOFF_REVISION), $(words $(SIGNOFF_STEPS)) steps, logs in $(SIGNOFF_LOGS), commit $$(git rev-parse --short HEAD)"

# Build every level one target at a time, because the stock flow's route rule names several stages in one call
	$(call SIGNOFF_STEP,build,$(SIGNOFF_BUILD_COMMAND),^(synth|views|report|copied)[: ])
	@read result seconds < $(SIGNOFF_LOGS)/build.result; if [ "$$result" != PASS ]; then \
	  echo "signoff: the build failed, so nothing is judged on the older layouts"; $(SIGNOFF_SUMMARY); exit 1; fi

# Sign off the slice, then the released top and the ECO beside the ECO's MBIST workload and the checks, then flat timing
	$(call SIGNOFF_STEP,signoff-slice,signoff run $(SIGNOFF_SLICE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),$(SIGNOFF_RUN_LINES),PASS)
	@$(MAKE) --no-print-directory -j3 signoff-top-branch $(if $(SIGNOFF_MONITOR_CONFIG),signoff-monitor-branch) \
	  signoff-side-branch
	$(call SIGNOFF_CHECK,check-flat-timing,-j1)
	$(if $(SIGNOFF_LAST_CHECK),$(call SIGNOFF_CHECK,$(SIGNOFF_LAST_CHECK),-j1))

# Print one line a step and the verdict
	@$(SIGNOFF_SUMMARY)

signoff-top-branch:
	$(call SIGNOFF_STEP,signoff-top,signoff run $(SIGNOFF_TOP_CONFIG) -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS),$(SIGNOFF_RUN_LINES),PASS)

signoff-monitor-branch:
	$(call SIGNOFF_STEP,signoff-monitor,signoff run $(SIGNOFF_MONITOR_CONFIG) -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS),$(SIGNOFF_RUN_LINES),PASS)

# The checks take one or two cores each, and the clock reports three
signoff-side-branch:
	$(call SIGNOFF_STEP,signoff-mbist-ir,$(SIGNOFF_MBIST_IR),$(SIGNOFF_RUN_LINES),PARTIAL)
	$(call SIGNOFF_CHECK,sim-scan-slice,-j1)
	$(call SIGNOFF_CHECK,sim-scan-top,-j1)
	$(call SIGNOFF_CHECK,sim-xcheck,-j1)
	$(call SIGNOFF_CHECK,sim-mbist-slice,-j1)
	$(call SIGNOFF_CHECK,sim-mbist-top,-j1)
	$(call SIGNOFF_CHECK,check-slice-floorplan,-j1)
	$(call SIGNOFF_CHECK,check-top-floorplan,-j1)
	$(call SIGNOFF_CHECK,check-monitor-selftest,-j1)
	$(call SIGNOFF_CHECK,check-monitor-route,-j1)
	$(call SIGNOFF_CHECK,check-slvt,-j1)
	$(call SIGNOFF_CHECK,check-slvt-top,-j1)
	$(call SIGNOFF_CHECK,check-chains,-j1)
	$(call SIGNOFF_CHECK,check-clocks,-k -j3)

# More DRC windows: each seed draws another fifth of each die's windows, in a run of its own
DRC_SEEDS ?= 2 3
DRC_JOBS ?= 3
DRC_RUNS := $(foreach seed,$(DRC_SEEDS),drc-slice-$(seed) drc-top-$(seed) drc-monitor-$(seed))

.PHONY: drc-seeds $(DRC_RUNS)

drc-seeds: $(DRC_RUNS)

$(filter drc-slice-%,$(DRC_RUNS)): drc-slice-%:
	signoff run signoff/rlu_slice.toml --only drc --seed $* --out build/signoff/drc_slice_seed$* -j $(DRC_JOBS) \
	  > build/signoff/drc_slice_seed$*.log 2>&1; status=$$?; tail -n 3 build/signoff/drc_slice_seed$*.log; exit $$status

$(filter drc-top-%,$(DRC_RUNS)): drc-top-%:
	signoff run signoff/rlu_top.toml --only drc --seed $* --out build/signoff/drc_top_seed$* -j $(DRC_JOBS) \
	  > build/signoff/drc_top_seed$*.log 2>&1; status=$$?; tail -n 3 build/signoff/drc_top_seed$*.log; exit $$status

# The ECO's layout, whose windows over the corridors seed 1 and seed 9 draw between them
$(filter drc-monitor-%,$(DRC_RUNS)): drc-monitor-%:
	signoff run signoff/rlu_top_monitor.toml --only drc --seed $* --out build/signoff/drc_monitor_seed$* -j $(DRC_JOBS) \
	  > build/signoff/drc_monitor_seed$*.log 2>&1; status=$$?; tail -n 3 build/signoff/drc_monitor_seed$*.log; exit $$status
