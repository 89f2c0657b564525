# Hand-off set, port constraints and timing model check

# Port timing of the signed-off layouts. Each session reads one level's sign-off database and parasitics at one corner
# with that level's constraints in one mode, as sign-off does, and writes the constraints out with the clock arrivals
# that the port budgets count from as numbers. A second session times the layout with the written file alone and must
# give every port the same slack. The timing models are then timed with the written file in a wrapper and held to the
# layout's port slack (check-models). The top is the monitor access ECO's layout, the one that the hand-off ships. Point
# PORT_SLICE_SIGNOFF or PORT_TOP_SIGNOFF at another run's folder to use it.
PORT_WORK ?= build/ports
PORT_MODES := func mbist shift capture
PORT_CORNERS := SS FF
PORT_JOBS ?= 2
PORT_SLICE_SIGNOFF ?= build/signoff/rlu_slice
PORT_TOP_SIGNOFF ?= build/signoff/rlu_top_monitor
# The slice's timing models that the top's sign-off run read
PORT_TOP_SLICE_VIEWS ?= $(SLICE_VIEWS)
PORT_SLICE_NAMES := $(foreach mode,$(PORT_MODES),$(foreach corner,$(PORT_CORNERS),rlu_slice_$(mode)_$(corner)))
PORT_TOP_NAMES := $(foreach mode,$(PORT_MODES),$(foreach corner,$(PORT_CORNERS),rlu_top_$(mode)_$(corner)))
PORT_SDC := $(foreach name,$(PORT_SLICE_NAMES) $(PORT_TOP_NAMES),$(PORT_WORK)/$(name).sdc)
PORT_MODEL_SLACK := $(PORT_SDC:.sdc=.model.tsv)
PORT_SCRIPTS := scripts/port_timing.py scripts/port_timing.tcl
# Largest optimism of a timing model against its layout, in ps
MODEL_BOUND_PS ?= 3

# Every step below reads the sign-off runs of both levels, which make signoff leaves
PORT_RUNS := $(PORT_SLICE_SIGNOFF)/report.json $(PORT_TOP_SIGNOFF)/report.json

$(PORT_RUNS):
	@echo "handoff: no sign-off run at $@, so run make signoff first"; exit 1

# Stem MODE_CORNER to the session's mode and corner
port_mode = $(firstword $(subst _, ,$(1)))
port_corner = $(lastword $(subst _, ,$(1)))

.PHONY: handoff-constraints check-models

handoff-constraints: $(PORT_RUNS) $(PORT_SDC)

$(PORT_SLICE_NAMES:%=$(PORT_WORK)/%.sdc): $(PORT_WORK)/rlu_slice_%.sdc: $(PORT_SLICE_SIGNOFF)/report.json $(SLICE_SDC) \
  $(PORT_SCRIPTS) $(FLAT_SEQ_LIBS) $(SRAM_POWER_VIEWS)
	$(PYTHON) scripts/port_timing.py layout --level rlu_slice --mode $(call port_mode,$*) --corner $(call port_corner,$*) \
	  --libs $(FLAT_CELL_LIBS_$(call port_corner,$*)) $(SRAM_POWER_VIEWS) --odb $(PORT_SLICE_SIGNOFF)/layout/final.odb \
	  --spef $(PORT_SLICE_SIGNOFF)/parasitics/$(call port_corner,$*).spef --sdc $(SLICE_SDC) \
	  --report $(PORT_SLICE_SIGNOFF)/report.json --out $(PORT_WORK) --openroad $(OPENROAD)

# The top is timed with the slice's models, as its sign-off run was
$(PORT_TOP_NAMES:%=$(PORT_WORK)/%.sdc): $(PORT_WORK)/rlu_top_%.sdc: $(PORT_TOP_SIGNOFF)/report.json $(TOP_SDC) \
  $(PORT_SCRIPTS) $(FLAT_SEQ_LIBS) $(foreach corner,$(PORT_CORNERS),$(PORT_TOP_SLICE_VIEWS)/rlu_slice_$(corner).lib)
	$(PYTHON) scripts/port_timing.py layout --level rlu_top --mode $(call port_mode,$*) --corner $(call port_corner,$*) \
	  --libs $(FLAT_CELL_LIBS_$(call port_corner,$*)) $(PORT_TOP_SLICE_VIEWS)/rlu_slice_$(call port_corner,$*).lib \
	  --odb $(PORT_TOP_SIGNOFF)/layout/final.odb --spef $(PORT_TOP_SIGNOFF)/parasitics/$(call port_corner,$*).spef \
	  --sdc $(TOP_SDC) --report $(PORT_TOP_SIGNOFF)/report.json --out $(PORT_WORK) --openroad $(OPENROAD)

$(PORT_SLICE_NAMES:%=$(PORT_WORK)/%.model.tsv): $(PORT_WORK)/rlu_slice_%.model.tsv: $(PORT_WORK)/rlu_slice_%.sdc \
  $(foreach corner,$(PORT_CORNERS),$(SLICE_VIEWS)/rlu_slice_$(corner).lib)
	$(PYTHON) scripts/port_timing.py model --level rlu_slice --mode $(call port_mode,$*) --corner $(call port_corner,$*) \
	  --libs $(FLAT_CELL_LIBS_$(call port_corner,$*)) --model $(SLICE_VIEWS)/rlu_slice_$(call port_corner,$*).lib \
	  --out $(PORT_WORK) --sta $(FLAT_STA)

$(PORT_TOP_NAMES:%=$(PORT_WORK)/%.model.tsv): $(PORT_WORK)/rlu_top_%.model.tsv: $(PORT_WORK)/rlu_top_%.sdc \
  $(foreach corner,$(PORT_CORNERS),$(SHIP_TOP_VIEWS)/rlu_top_$(corner).lib)
	$(PYTHON) scripts/port_timing.py model --level rlu_top --mode $(call port_mode,$*) --corner $(call port_corner,$*) \
	  --libs $(FLAT_CELL_LIBS_$(call port_corner,$*)) --model $(SHIP_TOP_VIEWS)/rlu_top_$(call port_corner,$*).lib \
	  --out $(PORT_WORK) --sta $(FLAT_STA)

# Build the sessions a few at a time, then compare every arc. A session that fails leaves its comparison failed.
check-models: $(PORT_RUNS)
	@$(MAKE) --no-print-directory -k -j $(PORT_JOBS) $(PORT_MODEL_SLACK); \
	$(PYTHON) scripts/port_timing.py compare --out $(PORT_WORK) --bound $(MODEL_BOUND_PS) \
	  --names $(PORT_SLICE_NAMES) $(PORT_TOP_NAMES)

# Hand-off set for chip integration, copied afresh into one folder with a sha256 checksum of every file in MANIFEST.
# Each entry is DESTINATION=SOURCE. The kit has one set of extraction rules, so the corners' parasitics are the same.
HANDOFF ?= build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_DOC := doc/plan.rst doc/integration.rst doc/interface.rst doc/test.rst doc/tap_registers.inc \
  $(sort $(wildcard doc/figures*/*.rst))
CHAIN_WORK ?= build/chains
HANDOFF_VIEWS := .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)
HANDOFF_MAP := \
  $(foreach ext,$(HANDOFF_VIEWS) .gds,rlu_slice/rlu_slice$(ext)=$(SLICE_VIEWS)/rlu_slice$(ext)) \
  rlu_slice/rlu_slice_pin_order.cfg=flow/rlu_slice/pin_order.cfg \
  rlu_slice/rlu_slice_chains.json=$(CHAIN_WORK)/rlu_slice_chains.json \
  $(foreach ext,$(HANDOFF_VIEWS),rlu_top/rlu_top$(ext)=$(SHIP_TOP_VIEWS)/rlu_top$(ext)) \
  rlu_top/rlu_top.gds=$(SHIP_TOP_FINAL)/rlu_top.gds rlu_top/rlu_top.def=$(SHIP_TOP_FINAL)/rlu_top.def \
  rlu_top/rlu_top_pin_order.cfg=flow/rlu_top/pin_order.cfg \
  rlu_top/rlu_top_chains.json=$(CHAIN_WORK)/rlu_top_chains.json \
  $(foreach file,$(PORT_SDC),constraints/$(notdir $(file))=$(file)) \
  scripts/shift_liberty.py=scripts/shift_liberty.py \
  $(foreach file,$(HANDOFF_DOC),doc/$(patsubst doc/%,%,$(file))=$(file))
HANDOFF_SOURCES = $(foreach entry,$(HANDOFF_MAP),$(lastword $(subst =, ,$(entry))))

# Chains of the final netlists, with their clock trees and lockup latches in shift order
CHAIN_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)

$(CHAIN_WORK)/rlu_slice_chains.json: $(SLICE_FINAL)/rlu_slice.v scripts/chain_file.py scripts/chain_balance.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/chain_file.py $< --lef $(CHAIN_LEFS) --end-latch --json $@ > $(@:.json=.log) 2>&1 \
	  || (cat $(@:.json=.log); exit 1)
	@tail -n 2 $(@:.json=.log)

$(CHAIN_WORK)/rlu_top_chains.json: $(SHIP_TOP_FINAL)/rlu_top.v $(SLICE_FINAL)/rlu_slice.v $(SLICE_VIEWS)/rlu_slice.lef \
  scripts/chain_file.py scripts/chain_balance.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/chain_file.py $< --lef $(CHAIN_LEFS) $(SLICE_VIEWS)/rlu_slice.lef \
	  --block rlu_slice=$(SLICE_FINAL)/rlu_slice.v --json $@ > $(@:.json=.log) 2>&1 || (cat $(@:.json=.log); exit 1)
	@tail -n 2 $(@:.json=.log)

# Tables of the integration notes and the test specification, written from the build. Each names the runs of the
# runs table that made the layouts, so set these to the runs that the hand-off comes from. The simulation logs are
# those that make signoff writes.
DOC_SLICE_RUN ?= S22
DOC_TOP_RUN ?= E2
DOC_START_RUN ?= T31
DOC_SIM_LOGS ?= $(SIGNOFF_LOGS)
DOC_FIGURES_DIR ?= doc/figures
DOC_MONITOR_START ?= $(TOP_FINAL)/rlu_top.def
DOC_SIM_TARGETS := sim-scan-slice sim-scan-top sim-mbist-slice sim-mbist-top
DOC_FIGURE_INPUTS = $(SLICE_VIEWS)/rlu_slice.lef $(SLICE_FINAL)/rlu_slice.def $(DOC_MONITOR_START) \
  $(SHIP_TOP_FINAL)/rlu_top.def $(SHIP_TOP_VIEWS)/rlu_top.lef \
  $(CHAIN_WORK)/rlu_slice_chains.json $(CHAIN_WORK)/rlu_top_chains.json $(PORT_SDC) scripts/doc_figures.py \
  scripts/corridors.py flow/rlu_top/monitor.mk
DOC_FIGURES = $(PYTHON) scripts/doc_figures.py --slice-run $(DOC_SLICE_RUN) --top-run $(DOC_TOP_RUN) \
  --slice-lef $(SLICE_VIEWS)/rlu_slice.lef --slice-def $(SLICE_FINAL)/rlu_slice.def --top-def $(SHIP_TOP_FINAL)/rlu_top.def \
  --top-floorplan $(TOP_FLOORPLAN)/floorplan.json --ports $(PORT_WORK) --model-bound $(MODEL_BOUND_PS) \
  --slice-chains $(CHAIN_WORK)/rlu_slice_chains.json --top-chains $(CHAIN_WORK)/rlu_top_chains.json \
  --lef $(TECH_LEF) $(CELL_LEFS) $(SLICE_VIEWS)/rlu_slice.lef --monitor-start-def $(DOC_MONITOR_START) \
  --monitor-start-run $(DOC_START_RUN) \
  --monitor-settings flow/rlu_top/monitor.mk --monitor-abstract $(SHIP_TOP_VIEWS)/rlu_top.lef \
  $(foreach target,$(DOC_SIM_TARGETS),--sim-log $(target)=$(DOC_SIM_LOGS)/$(target).log)

.PHONY: doc-figures

doc-figures: $(PORT_RUNS) $(DOC_FIGURE_INPUTS)
	$(DOC_FIGURES) --out $(DOC_FIGURES_DIR)

.PHONY: handoff handoff-revision

# Hold the documents' tables to this build, copy, check that the top's GDS holds the signed-off slice where its DEF
# places it, list every file with its checksum in the format that sha256sum --check reads, and check the list at once
# The set of the revision that is handed off, revision C, by revision A's target with its own views. handoff-revision
# and handoff-revb build the sets of revisions A and B.
handoff:
	@$(MAKE) --no-print-directory handoff-revc

handoff-revision: $(PORT_RUNS) $(HANDOFF_SOURCES) $(DOC_FIGURE_INPUTS)
	$(DOC_FIGURES) --out $(HANDOFF)_figures --compare $(DOC_FIGURES_DIR)
	@rm -rf $(HANDOFF)
	@echo "handoff: copying $(words $(HANDOFF_MAP)) files into $(HANDOFF)"
	@for entry in $(HANDOFF_MAP); do \
	  mkdir -p $(HANDOFF)/$$(dirname $${entry%%=*}) && cp $${entry#*=} $(HANDOFF)/$${entry%%=*} || exit 1; \
	done
	$(PYTHON) scripts/check_gds_merge.py $(HANDOFF)/rlu_top/rlu_top.gds --def $(HANDOFF)/rlu_top/rlu_top.def \
	  --block rlu_slice=$(HANDOFF)/rlu_slice/rlu_slice.gds --top-report $(PORT_TOP_SIGNOFF)/report.json \
	  --block-report $(PORT_SLICE_SIGNOFF)/report.json
	@for entry in rlu_slice=$(PORT_SLICE_SIGNOFF) rlu_top=$(PORT_TOP_SIGNOFF); do \
	  level=$${entry%%=*}; for corner in SS FF; do \
	    sed '/^\*DATE/d' $(HANDOFF)/$$level/$${level}_$$corner.spef > $(HANDOFF)/spef.check; \
	    sed '/^\*DATE/d' $${entry#*=}/parasitics/$$corner.spef | cmp -s - $(HANDOFF)/spef.check || \
	      { echo "handoff: FAIL, $${level}_$$corner.spef is not sign-off's extraction"; exit 1; }; \
	  done; done; rm -f $(HANDOFF)/spef.check
	@echo "handoff: both levels' parasitics equal sign-off's extraction: PASS"
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum > MANIFEST
	@listed=$$(wc -l < $(HANDOFF)/MANIFEST); \
	if [ $$listed -ne $(words $(HANDOFF_MAP)) ]; then \
	  echo "handoff: FAIL, $$listed files listed, $(words $(HANDOFF_MAP)) expected"; exit 1; fi
	@cd $(HANDOFF) && sha256sum --check --quiet MANIFEST
	@echo "handoff: PASS, $$(wc -l < $(HANDOFF)/MANIFEST) files and their checksums in $(HANDOFF)/MANIFEST"

.PHONY: handoff-selftest

# The model check, the written constraints check and the merged GDS check against bad copies of their inputs
handoff-selftest: $(PORT_RUNS) $(PORT_WORK)/rlu_slice_func_SS.sdc $(SLICE_VIEWS)/rlu_slice_SS.lib
	$(PYTHON) tests/cases/handoff/selftest.py --ports $(PORT_WORK) --session rlu_slice_func_SS \
	  --model $(SLICE_VIEWS)/rlu_slice_SS.lib --libs $(FLAT_CELL_LIBS_SS) --layout-libs $(FLAT_CELL_LIBS_SS) \
	  $(SRAM_POWER_VIEWS) --odb $(PORT_SLICE_SIGNOFF)/layout/final.odb --spef $(PORT_SLICE_SIGNOFF)/parasitics/SS.spef \
	  --top-gds $(SHIP_TOP_FINAL)/rlu_top.gds --top-def $(SHIP_TOP_FINAL)/rlu_top.def --slice-gds $(SLICE_VIEWS)/rlu_slice.gds \
	  --out build/handoff_cases

.PHONY: shift-liberty-selftest

# The shift Liberty edit on a small library of two clock gates, and on bad copies of it, each of which must fail
SHIFT_LIBERTY_CASES ?= build/shift_liberty_cases

shift-liberty-selftest:
	$(PYTHON) tests/cases/shift_liberty/selftest.py --out $(SHIFT_LIBERTY_CASES)
