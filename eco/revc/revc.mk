# Revision C sources

# Revision C is revision B with the patches of eco/revc applied after those of eco/revb, in a copy of its own, so that
# the released sources stay as they are and make still rebuilds revision A's and revision B's databases
REVC_SOURCE := build/revc/source
REVC_PATCHES := $(sort $(wildcard eco/revb/*.patch)) $(sort $(wildcard eco/revc/*.patch))
REVC_INPUTS := $(shell git ls-files rtl tb model tests/cases 2>/dev/null)

.PHONY: revc-source

revc-source: $(REVC_SOURCE)/applied

# Copy, patch, and write the lookup vectors again from the patched model with the seed of the committed ones, in a
# scratch folder. Only the files whose content changed are then copied over, so that a rebuild of the sources
# leaves the later stages as they are unless their inputs really changed.
REVC_SCRATCH := build/revc/scratch

$(REVC_SOURCE)/applied: $(REVC_PATCHES) $(REVC_INPUTS)
	@rm -rf $(REVC_SCRATCH)
	@mkdir -p $(REVC_SCRATCH)/tests $(REVC_SOURCE)
	@cp -a rtl tb model $(REVC_SCRATCH)/
	@cp -a tests/cases $(REVC_SCRATCH)/tests/
	@for patch in $(REVC_PATCHES); do \
	  echo "revc: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -p1 -d $(REVC_SCRATCH) < $$patch || exit 1; \
	done
	@seed=$$(sed -n '1s/.*--seed \([0-9]*\).*/\1/p' tests/cases/lookup_expected.hex); \
	  test -n "$$seed" || (echo "revc: no seed in tests/cases/lookup_expected.hex"; exit 1); \
	  $(PYTHON) $(REVC_SCRATCH)/tests/cases/gen_lookup_vectors.py --seed $$seed --out $(REVC_SCRATCH)/tests/cases > /dev/null
	@$(PYTHON) $(REVC_SCRATCH)/model/test_model.py > $(REVC_SOURCE)/model_test.log 2>&1 \
	  || (tail $(REVC_SOURCE)/model_test.log; exit 1)
	@for file in tests/cases/lookup_*.hex; do \
	  if cmp -s $$file $(REVC_SCRATCH)/$$file; then echo "revc: $$file unchanged"; \
	  else echo "revc: $$file differs from revision A's"; fi; \
	done
	@cd $(REVC_SCRATCH) && find . -type f | while read file; do \
	  if ! cmp -s "$$file" "$(CURDIR)/$(REVC_SOURCE)/$$file"; then \
	    mkdir -p "$$(dirname "$(CURDIR)/$(REVC_SOURCE)/$$file")"; cp "$$file" "$(CURDIR)/$(REVC_SOURCE)/$$file"; \
	  fi; \
	done
	@touch $@

# Work folders of revision C, one for each level of the grade. Its ECOs start from revision B's final databases.
REVC_SLICE_WORK := $(SLICE_WORK)_revc
REVC_TOP_WORK := $(TOP_BUILD)_revc
REVC_SLICE_NAME := $(notdir $(SLICE_WORK))_revc
REVC_TOP_NAME := $(notdir $(TOP_BUILD))_revc
REVC_SLICE_CONFIG := signoff/$(REVC_SLICE_NAME).toml
REVC_TOP_CONFIG := signoff/$(REVC_TOP_NAME).toml
REVC_SLICE_START := $(REVB_SLICE_RESULTS)
REVC_TOP_START := $(REVB_TOP_RESULTS)
REVC_TOP_START_VIEWS := $(REVB_TOP_VIEWS)

REVC_SLICE_RTL := $(addprefix $(REVC_SOURCE)/,$(SLICE_RTL))
REVC_TOP_RTL := $(addprefix $(REVC_SOURCE)/,$(TOP_RTL))
REVC_SLICE_SYNTH := $(REVC_SLICE_WORK)/synth/rlu_slice.v
REVC_TOP_SYNTH := $(REVC_TOP_WORK)/synth/rlu_top.v
REVC_SLICE_RESULTS := $(REVC_SLICE_WORK)/results/asap7/rlu_slice/base
REVC_TOP_RESULTS := $(REVC_TOP_WORK)/results/asap7/rlu_top/base
REVC_SLICE_FINAL := $(REVC_SLICE_WORK)/final
REVC_TOP_FINAL := $(REVC_TOP_WORK)/final
REVC_SLICE_VIEWS := $(REVC_SLICE_WORK)/views
REVC_TOP_VIEWS := $(REVC_TOP_WORK)/views

# Endpoints that the change may reach, and the scan outputs, which layout stitches and synthesis leaves open. The
# start synchronizer's clear pins leave the core reset's net for a tie-high net, since its new mapping has no clear.
REVC_SLICE_ALLOW := *.u_collar.bist_fail*/D
REVC_TOP_ALLOW := u_table_ctrl_core.table_rdata*/D u_mbist_seq.*/D u_mbist_seq.u_start_sync.*/RESETN \
  u_tap.data_shift?28?/D u_tap.data_shift?29?/D u_tap.mbist_start/D u_tap.started/D u_tap.done_seen/D
REVC_TOP_MOVE := u_mbist_seq.u_start_sync.*/RESETN
# The sequencer's cones are copied gate for gate. Its next state reads wide conditions of the spine (every queue empty,
# no operation valid) that the vectors seldom meet, so a released net that matches a new one on every vector can still
# differ from it.
REVC_TOP_EXACT := u_mbist_seq.*/D
REVC_IGNORE := port/scan_out*
REVC_SLICE_PINS := *.u_collar.bist_fail*/D
REVC_TOP_PINS := u_table_ctrl_core.table_rdata*/D u_mbist_seq.*/D u_tap.data_shift?28?*/D u_tap.data_shift?29?*/D \
  u_tap.mbist_start*/D u_tap.started*/D u_tap.done_seen*/D

# Settings of the level's own layout: routing layers and the repair margins in ps
REVC_SLICE_LAYERS := M2-M6 M4-M6
REVC_TOP_LAYERS := M2-M7 M4-M7
REVC_SLICE_MARGINS := 30 17
REVC_TOP_MARGINS := 0 10
# The top's copied gates reach across the spine, so they are spread towards the gates that they feed, and repair
# leaves a fifth of the slew and load limits for what routing adds. Repair then runs once more on the routed wires,
# whose slew on long ECO nets the estimates missed. At 1.2 GHz spreading zigzagged the read word's load enable across
# the spine, 5 ps short of setup after routing, so there the new gates of each failing path are first laid on the line
# between its released ends. At 1.3 GHz spreading met setup, and laying the paths straight cost 190 more repair cells
# and 40 ps.
REVC_TOP_ECO_SETTINGS := ECO_SPREAD=3 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_ROUTED_REPAIR=1 \
  $(if $(filter 1300,$(GRADE)),,ECO_STRAIGHTEN=1)

.PHONY: revc-synth revc-slice revc-top revc-build revc-check-slice-abstract revc-paths revc-pictures

revc-synth: $(REVC_SLICE_SYNTH) $(REVC_TOP_SYNTH)
revc-slice: $(addprefix $(REVC_SLICE_FINAL)/rlu_slice,.def .gds .v .synth.v) \
  $(addprefix $(REVC_SLICE_VIEWS)/rlu_slice,.lef _SS.lib _FF.lib _TT.lib .gds .v _SS.spef _FF.spef _TT.spef)
revc-top: $(addprefix $(REVC_TOP_FINAL)/rlu_top,.def .gds .v .synth.v) \
  $(addprefix $(REVC_TOP_VIEWS)/rlu_top,.lef _SS.lib _FF.lib _TT.lib .v _SS.spef _FF.spef _TT.spef)
# Revision B's own final files and views come first: the frozen tables and the abstract checks compare with them
revc-build: revb-build revc-slice revc-check-slice-abstract revc-top
revc-paths: $(foreach level,$(REVC_SLICE_WORK) $(REVC_TOP_WORK),$(foreach layout,released eco,\
  $(foreach corner,SS FF,$(level)/reports/paths_$(layout)_$(corner).rpt)))

# Pictures of the changed areas for the run records
revc-pictures: runs/$(REVC_SLICE_NAME)_eco.png runs/$(REVC_TOP_NAME)_eco.png

runs/$(REVC_SLICE_NAME)_eco.png: $(REVB_SLICE_FINAL)/rlu_slice.def $(REVC_SLICE_FINAL)/rlu_slice.def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --released $< --eco $(REVC_SLICE_FINAL)/rlu_slice.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --scale 8 --margin 2 --prefix revc_ --png $@

runs/$(REVC_TOP_NAME)_eco.png: $(REVC_TOP_START)/6_final.def $(REVC_TOP_FINAL)/rlu_top.def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --released $< --eco $(REVC_TOP_FINAL)/rlu_top.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SLICE_VIEWS)/rlu_slice.lef --scale 3 --margin 3 --prefix revc_ --png $@

$(REVC_SLICE_RTL) $(REVC_TOP_RTL): | $(REVC_SOURCE)/applied

# Changed cones of each level: the released final netlist against the patched synthesis, and the patch that copies
# in the gates the released netlist lacks. The cells that the patch sweeps must be those that the level's sign-off
# configuration lists.
$(REVC_SLICE_WORK)/eco/patch.tcl: $(REVC_SLICE_START)/6_final.v $(REVC_SLICE_SYNTH) scripts/eco_cones.py $(REVC_SLICE_CONFIG)
	@mkdir -p $(@D)
	@echo "eco: changed cones of rlu_slice, log in $(@D)/cones.log"
	@$(PYTHON) scripts/eco_cones.py --released $< --new $(REVC_SLICE_SYNTH) --liberty $(SLOW_LIBS) \
	  --allow $(REVC_SLICE_ALLOW) --ignore $(REVC_IGNORE) --config $(REVC_SLICE_CONFIG) --prefix revc_ \
	  --json $(@D)/patch.json --tcl $@ > $(@D)/cones.log 2>&1 || (tail -5 $(@D)/cones.log; exit 1)
	@grep -E "^eco_cones: [0-9]+ (cells|released)" $(@D)/cones.log

$(REVC_TOP_WORK)/eco/patch.tcl: $(REVC_TOP_START)/6_final.v $(REVC_TOP_SYNTH) scripts/eco_cones.py $(REVC_TOP_CONFIG)
	@mkdir -p $(@D)
	@echo "eco: changed cones of rlu_top, log in $(@D)/cones.log"
	@$(PYTHON) scripts/eco_cones.py --released $< --new $(REVC_TOP_SYNTH) \
	  --liberty $(SYNTH_CELL_LIBS) $(TOP_SLICE_VIEWS)/rlu_slice_SS.lib \
	  --allow $(REVC_TOP_ALLOW) --move $(REVC_TOP_MOVE) --exact $(REVC_TOP_EXACT) --ignore $(REVC_IGNORE) \
	  --config $(REVC_TOP_CONFIG) --prefix revc_ \
	  --json $(@D)/patch.json --tcl $@ > $(@D)/cones.log 2>&1 || (tail -5 $(@D)/cones.log; exit 1)
	@grep -E "^eco_cones: [0-9]+ (cells|released)" $(@D)/cones.log

# Files that sign-off reads. The synthesized netlist is the patched RTL's.
$(REVC_SLICE_FINAL)/rlu_slice.def: $(REVC_SLICE_RESULTS)/6_final.def
	$(COPY)
$(REVC_SLICE_FINAL)/rlu_slice.gds: $(REVC_SLICE_RESULTS)/6_final.gds
	$(COPY)
$(REVC_SLICE_FINAL)/rlu_slice.v: $(REVC_SLICE_RESULTS)/6_final.v
	$(COPY)
$(REVC_SLICE_FINAL)/rlu_slice.synth.v: $(REVC_SLICE_SYNTH)
	$(COPY)
$(REVC_TOP_FINAL)/rlu_top.def: $(REVC_TOP_RESULTS)/6_final.def
	$(COPY)
$(REVC_TOP_FINAL)/rlu_top.gds: $(REVC_TOP_RESULTS)/6_final.gds
	$(COPY)
$(REVC_TOP_FINAL)/rlu_top.v: $(REVC_TOP_RESULTS)/6_final.v
	$(COPY)
$(REVC_TOP_FINAL)/rlu_top.synth.v: $(REVC_TOP_SYNTH)
	$(COPY)

# Views for the top and for integration, extracted as sign-off does
$(REVC_SLICE_VIEWS)/rlu_slice.gds: $(REVC_SLICE_RESULTS)/6_final.gds
	$(COPY)
$(REVC_SLICE_VIEWS)/rlu_slice.v: $(REVC_SLICE_RESULTS)/6_final.v
	$(COPY)
$(REVC_SLICE_VIEWS)/rlu_slice_%.spef: $(REVC_SLICE_VIEWS)/rlu_slice.spef
	$(COPY)
$(REVC_SLICE_VIEWS)/rlu_slice.spef: $(REVC_SLICE_RESULTS)/6_final.def flow/extract.tcl
	$(call EXTRACT,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS),$<)
$(REVC_TOP_VIEWS)/rlu_top.v: $(REVC_TOP_RESULTS)/6_final.v
	$(COPY)
$(REVC_TOP_VIEWS)/rlu_top_%.spef: $(REVC_TOP_VIEWS)/rlu_top.spef
	$(COPY)
$(REVC_TOP_VIEWS)/rlu_top.spef: $(REVC_TOP_RESULTS)/6_final.def $(REVC_SLICE_VIEWS)/rlu_slice.lef flow/extract.tcl
	$(call EXTRACT,$(TECH_LEF) $(CELL_LEFS) $(REVC_SLICE_VIEWS)/rlu_slice.lef,$<)

# The revision C slice must have revision A's abstract byte for byte, so that the top's routing stays as it is
revc-check-slice-abstract: $(REVC_SLICE_VIEWS)/rlu_slice.lef $(SLICE_VIEWS)/rlu_slice.lef
	@if cmp -s $^; then echo "revc: $(REVC_SLICE_VIEWS)/rlu_slice.lef equals $(SLICE_VIEWS)/rlu_slice.lef: PASS"; \
	else echo "revc: $(REVC_SLICE_VIEWS)/rlu_slice.lef differs from $(SLICE_VIEWS)/rlu_slice.lef: FAIL"; exit 1; fi

include tools/revc.mk

# Checks of revision C's own: its abstracts against revision B's, and at 1.3 GHz against the 1.2 GHz grade's
# revision C, then the proofs of the slice's ECO netlist against the patched RTL, which must hold, and against
# revision B's RTL, which must fail with a verdict of difference
REVC_TAG := $(patsubst rlu_slice_%,%,$(REVC_SLICE_NAME))
REVC_EQ_WORK := build/equivalence_$(REVC_TAG)
REVC_TOP_AGAINST_B := build/revc/$(REVC_TOP_NAME)_against_b.toml
REVC_TOP_RELEASED_CONFIG := $(REVB_TOP_CONFIG)
# The verdict of a proof that found a difference
REVC_DIFFERS := Verdict: NOT-EQUIVALENT

.PHONY: revc-checks revc-check-abstracts revc-equivalence

revc-checks:
	@status=0; \
	$(MAKE) --no-print-directory revc-check-abstracts || status=1; \
	$(MAKE) --no-print-directory revc-equivalence || status=1; \
	exit $$status

revc-check-abstracts: $(REVC_SLICE_VIEWS)/rlu_slice.lef $(REVC_TOP_VIEWS)/rlu_top.lef
	@status=0; \
	$(MAKE) --no-print-directory revc-check-slice-abstract || status=1; \
	$(PYTHON) scripts/compare_abstracts.py $(REVC_TOP_START_VIEWS)/rlu_top.lef $(REVC_TOP_VIEWS)/rlu_top.lef \
	  --macro rlu_top || status=1; \
	$(if $(filter 1300,$(GRADE)),$(PYTHON) scripts/compare_abstracts.py build/rlu_slice_revc/views/rlu_slice.lef \
	  $(REVC_SLICE_VIEWS)/rlu_slice.lef --macro rlu_slice || status=1; \
	$(PYTHON) scripts/compare_abstracts.py build/rlu_top_revc/views/rlu_top.lef $(REVC_TOP_VIEWS)/rlu_top.lef \
	  --macro rlu_top || status=1;) \
	exit $$status

revc-equivalence: $(REVC_SLICE_FINAL)/rlu_slice.def $(REVC_TOP_FINAL)/rlu_top.def
	@mkdir -p $(REVC_EQ_WORK) build/revc
	@echo "revc: slice ECO netlist against the patched RTL, log in $(REVC_EQ_WORK)/patched.log"
	@$(MAKE) --no-print-directory equivalence-slice EQ_WORK=$(REVC_EQ_WORK)/patched \
	  EQ_PLACED_DEF=$(REVC_SLICE_FINAL)/rlu_slice.def EQ_RTL="$(REVC_SLICE_RTL)" \
	  EQ_STAGES=$(REVC_SLICE_WORK)/synth/stages > $(REVC_EQ_WORK)/patched.log 2>&1; status=$$?; \
	  grep -E '$(EQUIVALENCE_LINES)' $(REVC_EQ_WORK)/patched.log | sed 's/^/revc:   /'; \
	  if [ $$status -eq 0 ]; then echo "revc: slice ECO netlist equals the patched RTL: PASS"; \
	  else echo "revc: slice ECO netlist against the patched RTL: FAIL"; exit 1; fi
	@echo "revc: slice ECO netlist against revision B's RTL, log in $(REVC_EQ_WORK)/revision_b.log"
	@$(MAKE) --no-print-directory equivalence-slice EQ_WORK=$(REVC_EQ_WORK)/revision_b \
	  EQ_PLACED_DEF=$(REVC_SLICE_FINAL)/rlu_slice.def EQ_RTL="$(REVB_SLICE_RTL)" \
	  EQ_STAGES=$(REVB_SLICE_WORK)/synth/stages > $(REVC_EQ_WORK)/revision_b.log 2>&1; status=$$?; \
	  grep -E '$(EQUIVALENCE_LINES)' $(REVC_EQ_WORK)/revision_b.log | sed 's/^/revc:   /'; \
	  if [ $$status -ne 0 ] && grep -q -E '$(REVC_DIFFERS)' $(REVC_EQ_WORK)/revision_b.log; then \
	    echo "revc: slice ECO netlist differs from revision B's RTL, as it must: PASS"; \
	  else echo "revc: slice ECO netlist against revision B's RTL gave no verdict of difference: FAIL"; exit 1; fi
	@echo "revc: top ECO netlist against revision B's RTL, by sign-off's rtl check, log in build/signoff/$(REVC_TOP_NAME)_against_b.log"
	@sed -e 's|build/$(REVB_TOP_NAME)/final/|build/$(REVC_TOP_NAME)/final/|' $(REVC_TOP_RELEASED_CONFIG) > $(REVC_TOP_AGAINST_B)
	@signoff run $(REVC_TOP_AGAINST_B) --only rtl --out build/signoff/$(REVC_TOP_NAME)_against_b -j 4 \
	  > build/signoff/$(REVC_TOP_NAME)_against_b.log 2>&1; \
	  grep -E '^(FAIL|PASS) +rtl|^SIGNOFF' build/signoff/$(REVC_TOP_NAME)_against_b.log | sed 's/^/revc:   /'; \
	  if grep -q -E '^FAIL +rtl' build/signoff/$(REVC_TOP_NAME)_against_b.log; then \
	    echo "revc: top ECO netlist differs from revision B's RTL, as it must: PASS"; \
	  else echo "revc: top ECO netlist against revision B's RTL did not fail: FAIL"; exit 1; fi

# Sign-off of revision C: the run of revision A's target with revision C's build, configurations and work folders.
# The checks read the ECOs' layouts, netlists, abstracts and sign-off runs, and the patched RTL.
REVC_SIGNOFF_LOGS = $(SIGNOFF_LOGS)_revc
REVC_CHECK_VARS := CHECK_SLICE_DEF=$(REVC_SLICE_FINAL)/rlu_slice.def CHECK_SLICE_NETLIST=$(REVC_SLICE_FINAL)/rlu_slice.v \
  CHECK_TOP_DEF=$(REVC_TOP_FINAL)/rlu_top.def CHECK_TOP_NETLIST=$(REVC_TOP_FINAL)/rlu_top.v \
  CHECK_TOP_TREE=$(REVC_TOP_FINAL)/rlu_top.def CHECK_TOP_SPEF=$(REVC_TOP_VIEWS)/rlu_top.spef \
  CHECK_SLICE_TREE=$(REVC_SLICE_RESULTS)/6_final.def CHECK_SLICE_SPEF=$(REVC_SLICE_VIEWS)/rlu_slice.spef \
  CHECK_SLICE_ABSTRACT=$(REVC_SLICE_VIEWS)/rlu_slice.lef CHECK_TOP_ABSTRACT=$(REVC_TOP_VIEWS)/rlu_top.lef \
  CHECK_TOP_MONITOR=flow/rlu_top/monitor.mk CHECK_SLICE_VIEWS=$(REVC_SLICE_VIEWS) \
  SHIP_TOP_FINAL=$(REVC_TOP_FINAL) SHIP_TOP_VIEWS=$(REVC_TOP_VIEWS) \
  SIM_SLICE_NETLIST=$(REVC_SLICE_FINAL)/rlu_slice.v SIM_TOP_NETLIST=$(REVC_TOP_FINAL)/rlu_top.v \
  SIM_SLICE_SYNTH=$(REVC_SLICE_SYNTH) SIM_TOP_SYNTH=$(REVC_TOP_SYNTH) \
  SIM_SLICE_DESIGN=$(REVC_SLICE_NAME) SIM_TOP_DESIGN=$(REVC_TOP_NAME) \
  SIM_WORK=build/simchecks_$(REVC_TAG) CHECK_WORK=build/checks_$(REVC_TAG) FLAT_WORK=build/flat/timing_$(REVC_TAG) \
  FLAT_SLICE_SIGNOFF=build/signoff/$(REVC_SLICE_NAME) FLAT_TOP_SIGNOFF=build/signoff/$(REVC_TOP_NAME)

.PHONY: signoff-revc

signoff-revc:
	@$(MAKE) --no-print-directory signoff-revision SIGNOFF_REVISION=C SIGNOFF_LOGS=$(REVC_SIGNOFF_LOGS) \
	  SIGNOFF_BUILD="$(SIGNOFF_BUILD) revc-source revc-build" SIGNOFF_SLICE_CONFIG=$(REVC_SLICE_CONFIG) \
	  SIGNOFF_TOP_CONFIG=$(REVC_TOP_CONFIG) SIGNOFF_MONITOR_CONFIG= SIGNOFF_SHIP_CONFIG=$(REVC_TOP_CONFIG) \
	  SIGNOFF_CHECK_VARS="$(REVC_CHECK_VARS)" SIGNOFF_LAST_CHECK=revc-checks

# Hand-off of revision C: the constraints, the timing model check, the tables of the documents and the set, each by
# revision A's target with revision C's views, sign-off runs and work folders. Revision A's layouts stay the start of
# every chain, so the released top's rules keep the released slice's views.
REVC_RUN_NAMES ?= $(if $(filter 1300,$(GRADE)),C15 C16 C16,C13 C14 C14)
REVC_HANDOFF_VARS = SLICE_VIEWS=$(REVC_SLICE_VIEWS) SLICE_FINAL=$(REVC_SLICE_FINAL) TOP_SLICE_VIEWS=$(SLICE_VIEWS) \
  SHIP_TOP_VIEWS=$(REVC_TOP_VIEWS) SHIP_TOP_FINAL=$(REVC_TOP_FINAL) PORT_WORK=build/ports_$(REVC_TAG) \
  PORT_SLICE_SIGNOFF=build/signoff/$(REVC_SLICE_NAME) PORT_TOP_SIGNOFF=build/signoff/$(REVC_TOP_NAME) \
  PORT_TOP_SLICE_VIEWS=$(REVC_SLICE_VIEWS) CHAIN_WORK=build/chains_$(REVC_TAG) HANDOFF=build/handoff_$(REVC_TAG) \
  DOC_FIGURES_DIR=doc/figures_$(REVC_TAG) DOC_SIM_LOGS=$(REVC_SIGNOFF_LOGS) DOC_SLICE_RUN=$(word 1,$(REVC_RUN_NAMES)) \
  DOC_TOP_RUN=$(word 2,$(REVC_RUN_NAMES)) DOC_START_RUN=$(word 3,$(REVC_RUN_NAMES))

.PHONY: handoff-revc handoff-constraints-revc check-models-revc doc-figures-revc

handoff-revc:
	@$(MAKE) --no-print-directory handoff-revision $(REVC_HANDOFF_VARS)

handoff-constraints-revc:
	@$(MAKE) --no-print-directory handoff-constraints $(REVC_HANDOFF_VARS)

check-models-revc:
	@$(MAKE) --no-print-directory check-models $(REVC_HANDOFF_VARS)

doc-figures-revc:
	@$(MAKE) --no-print-directory doc-figures $(REVC_HANDOFF_VARS)
