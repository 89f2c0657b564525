# Revision B sources

# Revision B is revision A with the patches of eco/revb applied to a copy, so that the released sources stay as they
# are and make still rebuilds revision A's databases
REVB_SOURCE := build/revb/source
REVB_PATCHES := $(sort $(wildcard eco/revb/*.patch))
REVB_INPUTS := $(shell git ls-files rtl tb model tests/cases 2>/dev/null)

.PHONY: revb-source

revb-source: $(REVB_SOURCE)/applied

# Copy, patch, and write the lookup vectors again from the patched model with the seed of the committed ones, in a
# scratch folder. Only the files whose content changed are then copied over, so that a rebuild of the sources
# leaves the later stages as they are unless their inputs really changed.
REVB_SCRATCH := build/revb/scratch

$(REVB_SOURCE)/applied: $(REVB_PATCHES) $(REVB_INPUTS)
	@rm -rf $(REVB_SCRATCH)
	@mkdir -p $(REVB_SCRATCH)/tests $(REVB_SOURCE)
	@cp -a rtl tb model $(REVB_SCRATCH)/
	@cp -a tests/cases $(REVB_SCRATCH)/tests/
	@for patch in $(REVB_PATCHES); do \
	  echo "revb: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -p1 -d $(REVB_SCRATCH) < $$patch || exit 1; \
	done
	@seed=$$(sed -n '1s/.*--seed \([0-9]*\).*/\1/p' tests/cases/lookup_expected.hex); \
	  test -n "$$seed" || (echo "revb: no seed in tests/cases/lookup_expected.hex"; exit 1); \
	  $(PYTHON) $(REVB_SCRATCH)/tests/cases/gen_lookup_vectors.py --seed $$seed --out $(REVB_SCRATCH)/tests/cases > /dev/null
	@$(PYTHON) $(REVB_SCRATCH)/model/test_model.py > $(REVB_SOURCE)/model_test.log 2>&1 \
	  || (tail $(REVB_SOURCE)/model_test.log; exit 1)
	@for file in tests/cases/lookup_*.hex; do \
	  if cmp -s $$file $(REVB_SCRATCH)/$$file; then echo "revb: $$file unchanged"; \
	  else echo "revb: $$file differs from revision A's"; fi; \
	done
	@cd $(REVB_SCRATCH) && find . -type f | while read file; do \
	  if ! cmp -s "$$file" "$(CURDIR)/$(REVB_SOURCE)/$$file"; then \
	    mkdir -p "$$(dirname "$(CURDIR)/$(REVB_SOURCE)/$$file")"; cp "$$file" "$(CURDIR)/$(REVB_SOURCE)/$$file"; \
	  fi; \
	done
	@touch $@

# Work folders of revision B, one for each level of the grade, and the released databases that its ECOs start from.
# The 1.2 GHz top ships as the monitor access ECO's layout, the 1.3 GHz top as laid out.
REVB_SLICE_WORK := $(SLICE_WORK)_revb
REVB_TOP_WORK := $(TOP_BUILD)_revb
REVB_SLICE_NAME := $(notdir $(SLICE_WORK))_revb
REVB_TOP_NAME := $(notdir $(TOP_BUILD))_revb
REVB_SLICE_CONFIG := signoff/$(REVB_SLICE_NAME).toml
REVB_TOP_CONFIG := signoff/$(REVB_TOP_NAME).toml
REVB_TOP_START := $(if $(filter 1300,$(GRADE)),$(TOP_RESULTS),$(MON_RESULTS))
REVB_TOP_START_VIEWS := $(if $(filter 1300,$(GRADE)),$(TOP_VIEWS),$(MON_VIEWS))

REVB_SLICE_RTL := $(addprefix $(REVB_SOURCE)/,$(SLICE_RTL))
REVB_TOP_RTL := $(addprefix $(REVB_SOURCE)/,$(TOP_RTL))
REVB_SLICE_SYNTH := $(REVB_SLICE_WORK)/synth/rlu_slice.v
REVB_TOP_SYNTH := $(REVB_TOP_WORK)/synth/rlu_top.v
REVB_SLICE_RESULTS := $(REVB_SLICE_WORK)/results/asap7/rlu_slice/base
REVB_TOP_RESULTS := $(REVB_TOP_WORK)/results/asap7/rlu_top/base
REVB_SLICE_FINAL := $(REVB_SLICE_WORK)/final
REVB_TOP_FINAL := $(REVB_TOP_WORK)/final
REVB_SLICE_VIEWS := $(REVB_SLICE_WORK)/views
REVB_TOP_VIEWS := $(REVB_TOP_WORK)/views

# Endpoints that the change may reach, and the scan outputs, which layout stitches and synthesis leaves open
REVB_SLICE_ALLOW := u_record_stage.result_type*/D u_record_stage.result_source*/D u_record_stage.result_length*/D \
  u_group_memory.gen_128x64.u_sram.u_macro/addr_in*
REVB_TOP_ALLOW := u_tap.data_shift?28?*/D
REVB_IGNORE := port/scan_out*
REVB_SLICE_PINS := u_group_memory.gen_128x64.u_sram.u_macro/addr_in* u_record_stage.result_type*/D \
  u_record_stage.result_source*/D u_record_stage.result_length*/D
REVB_TOP_PINS := u_tap.data_shift?28?*/D

# Settings of the level's own layout: routing layers and the repair margins in ps
REVB_SLICE_LAYERS := M2-M6 M4-M6
REVB_TOP_LAYERS := M2-M7 M4-M7
REVB_SLICE_MARGINS := 30 17
REVB_TOP_MARGINS := 0 10

.PHONY: revb-synth revb-slice revb-top revb-build revb-check-slice-abstract revb-paths revb-pictures

revb-synth: $(REVB_SLICE_SYNTH) $(REVB_TOP_SYNTH)
revb-slice: $(addprefix $(REVB_SLICE_FINAL)/rlu_slice,.def .gds .v .synth.v) \
  $(addprefix $(REVB_SLICE_VIEWS)/rlu_slice,.lef _SS.lib _FF.lib _TT.lib .gds .v _SS.spef _FF.spef _TT.spef)
revb-top: $(addprefix $(REVB_TOP_FINAL)/rlu_top,.def .gds .v .synth.v) \
  $(addprefix $(REVB_TOP_VIEWS)/rlu_top,.lef _SS.lib _FF.lib _TT.lib .v _SS.spef _FF.spef _TT.spef)
revb-build: revb-slice revb-check-slice-abstract revb-top
revb-paths: $(foreach level,$(REVB_SLICE_WORK) $(REVB_TOP_WORK),$(foreach layout,released eco,\
  $(foreach corner,SS FF,$(level)/reports/paths_$(layout)_$(corner).rpt)))

# Pictures of the changed areas for the run records
revb-pictures: runs/$(REVB_SLICE_NAME)_eco.png runs/$(REVB_TOP_NAME)_eco.png

runs/$(REVB_SLICE_NAME)_eco.png: $(SLICE_FINAL)/rlu_slice.def $(REVB_SLICE_FINAL)/rlu_slice.def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --released $< --eco $(REVB_SLICE_FINAL)/rlu_slice.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --scale 30 --margin 2 --png $@

runs/$(REVB_TOP_NAME)_eco.png: $(REVB_TOP_START)/6_final.def $(REVB_TOP_FINAL)/rlu_top.def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --released $< --eco $(REVB_TOP_FINAL)/rlu_top.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SLICE_VIEWS)/rlu_slice.lef --scale 60 --margin 3 --png $@

$(REVB_SLICE_RTL) $(REVB_TOP_RTL): | $(REVB_SOURCE)/applied

# Changed cones of each level: the released final netlist against the patched synthesis, and the patch that copies
# in the gates the released netlist lacks. The cells that the patch sweeps must be those that the level's sign-off
# configuration lists.
$(REVB_SLICE_WORK)/eco/patch.tcl: $(SLICE_RESULTS)/6_final.v $(REVB_SLICE_SYNTH) scripts/eco_cones.py $(REVB_SLICE_CONFIG)
	@mkdir -p $(@D)
	@echo "eco: changed cones of rlu_slice, log in $(@D)/cones.log"
	@$(PYTHON) scripts/eco_cones.py --released $< --new $(REVB_SLICE_SYNTH) --liberty $(SLOW_LIBS) \
	  --allow $(REVB_SLICE_ALLOW) --ignore $(REVB_IGNORE) --config $(REVB_SLICE_CONFIG) \
	  --json $(@D)/patch.json --tcl $@ > $(@D)/cones.log 2>&1 || (tail -5 $(@D)/cones.log; exit 1)
	@grep -E "^eco_cones: [0-9]+ (cells|released)" $(@D)/cones.log

$(REVB_TOP_WORK)/eco/patch.tcl: $(REVB_TOP_START)/6_final.v $(REVB_TOP_SYNTH) scripts/eco_cones.py $(REVB_TOP_CONFIG)
	@mkdir -p $(@D)
	@echo "eco: changed cones of rlu_top, log in $(@D)/cones.log"
	@$(PYTHON) scripts/eco_cones.py --released $< --new $(REVB_TOP_SYNTH) \
	  --liberty $(SYNTH_CELL_LIBS) $(TOP_SLICE_VIEWS)/rlu_slice_SS.lib \
	  --allow $(REVB_TOP_ALLOW) --ignore $(REVB_IGNORE) --config $(REVB_TOP_CONFIG) \
	  --json $(@D)/patch.json --tcl $@ > $(@D)/cones.log 2>&1 || (tail -5 $(@D)/cones.log; exit 1)
	@grep -E "^eco_cones: [0-9]+ (cells|released)" $(@D)/cones.log

# Files that sign-off reads. The synthesized netlist is the patched RTL's.
$(REVB_SLICE_FINAL)/rlu_slice.def: $(REVB_SLICE_RESULTS)/6_final.def
	$(COPY)
$(REVB_SLICE_FINAL)/rlu_slice.gds: $(REVB_SLICE_RESULTS)/6_final.gds
	$(COPY)
$(REVB_SLICE_FINAL)/rlu_slice.v: $(REVB_SLICE_RESULTS)/6_final.v
	$(COPY)
$(REVB_SLICE_FINAL)/rlu_slice.synth.v: $(REVB_SLICE_SYNTH)
	$(COPY)
$(REVB_TOP_FINAL)/rlu_top.def: $(REVB_TOP_RESULTS)/6_final.def
	$(COPY)
$(REVB_TOP_FINAL)/rlu_top.gds: $(REVB_TOP_RESULTS)/6_final.gds
	$(COPY)
$(REVB_TOP_FINAL)/rlu_top.v: $(REVB_TOP_RESULTS)/6_final.v
	$(COPY)
$(REVB_TOP_FINAL)/rlu_top.synth.v: $(REVB_TOP_SYNTH)
	$(COPY)

# Views for the top and for integration, extracted as sign-off does
$(REVB_SLICE_VIEWS)/rlu_slice.gds: $(REVB_SLICE_RESULTS)/6_final.gds
	$(COPY)
$(REVB_SLICE_VIEWS)/rlu_slice.v: $(REVB_SLICE_RESULTS)/6_final.v
	$(COPY)
$(REVB_SLICE_VIEWS)/rlu_slice_%.spef: $(REVB_SLICE_VIEWS)/rlu_slice.spef
	$(COPY)
$(REVB_SLICE_VIEWS)/rlu_slice.spef: $(REVB_SLICE_RESULTS)/6_final.def flow/extract.tcl
	$(call EXTRACT,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS),$<)
$(REVB_TOP_VIEWS)/rlu_top.v: $(REVB_TOP_RESULTS)/6_final.v
	$(COPY)
$(REVB_TOP_VIEWS)/rlu_top_%.spef: $(REVB_TOP_VIEWS)/rlu_top.spef
	$(COPY)
$(REVB_TOP_VIEWS)/rlu_top.spef: $(REVB_TOP_RESULTS)/6_final.def $(REVB_SLICE_VIEWS)/rlu_slice.lef flow/extract.tcl
	$(call EXTRACT,$(TECH_LEF) $(CELL_LEFS) $(REVB_SLICE_VIEWS)/rlu_slice.lef,$<)

# The revision B slice must have the released abstract byte for byte, so that the top's routing stays as it is
revb-check-slice-abstract: $(REVB_SLICE_VIEWS)/rlu_slice.lef $(SLICE_VIEWS)/rlu_slice.lef
	@if cmp -s $^; then echo "revb: $(REVB_SLICE_VIEWS)/rlu_slice.lef equals $(SLICE_VIEWS)/rlu_slice.lef: PASS"; \
	else echo "revb: $(REVB_SLICE_VIEWS)/rlu_slice.lef differs from $(SLICE_VIEWS)/rlu_slice.lef: FAIL"; exit 1; fi

include tools/revb.mk

# Checks of revision B's own: its abstracts against revision A's, and at 1.3 GHz against the 1.2 GHz grade's
# revision B, then the proofs of the slice's ECO netlist against the patched RTL, which must hold, and against
# revision A's RTL, which must fail with a verdict of difference
REVB_TAG := $(patsubst rlu_slice_%,%,$(REVB_SLICE_NAME))
REVB_EQ_WORK := build/equivalence_$(REVB_TAG)
REVB_TOP_AGAINST_A := build/revb/$(REVB_TOP_NAME)_against_a.toml
REVB_TOP_RELEASED_CONFIG := signoff/$(notdir $(TOP_BUILD)).toml
# The verdict of a proof that found a difference
REVB_DIFFERS := Verdict: NOT-EQUIVALENT

.PHONY: revb-checks revb-check-abstracts revb-equivalence

revb-checks:
	@status=0; \
	$(MAKE) --no-print-directory revb-check-abstracts || status=1; \
	$(MAKE) --no-print-directory revb-equivalence || status=1; \
	exit $$status

revb-check-abstracts: $(REVB_SLICE_VIEWS)/rlu_slice.lef $(REVB_TOP_VIEWS)/rlu_top.lef
	@status=0; \
	$(MAKE) --no-print-directory revb-check-slice-abstract || status=1; \
	$(PYTHON) scripts/compare_abstracts.py $(REVB_TOP_START_VIEWS)/rlu_top.lef $(REVB_TOP_VIEWS)/rlu_top.lef \
	  --macro rlu_top || status=1; \
	$(if $(filter 1300,$(GRADE)),$(PYTHON) scripts/compare_abstracts.py build/rlu_slice_revb/views/rlu_slice.lef \
	  $(REVB_SLICE_VIEWS)/rlu_slice.lef --macro rlu_slice || status=1; \
	$(PYTHON) scripts/compare_abstracts.py build/rlu_top_revb/views/rlu_top.lef $(REVB_TOP_VIEWS)/rlu_top.lef \
	  --macro rlu_top || status=1;) \
	exit $$status

revb-equivalence: $(REVB_SLICE_FINAL)/rlu_slice.def $(REVB_TOP_FINAL)/rlu_top.def
	@mkdir -p $(REVB_EQ_WORK) build/revb
	@echo "revb: slice ECO netlist against the patched RTL, log in $(REVB_EQ_WORK)/patched.log"
	@$(MAKE) --no-print-directory equivalence-slice EQ_WORK=$(REVB_EQ_WORK)/patched \
	  EQ_PLACED_DEF=$(REVB_SLICE_FINAL)/rlu_slice.def EQ_RTL="$(REVB_SLICE_RTL)" \
	  EQ_STAGES=$(REVB_SLICE_WORK)/synth/stages > $(REVB_EQ_WORK)/patched.log 2>&1; status=$$?; \
	  grep -E '$(EQUIVALENCE_LINES)' $(REVB_EQ_WORK)/patched.log | sed 's/^/revb:   /'; \
	  if [ $$status -eq 0 ]; then echo "revb: slice ECO netlist equals the patched RTL: PASS"; \
	  else echo "revb: slice ECO netlist against the patched RTL: FAIL"; exit 1; fi
	@echo "revb: slice ECO netlist against revision A's RTL, log in $(REVB_EQ_WORK)/revision_a.log"
	@$(MAKE) --no-print-directory equivalence-slice EQ_WORK=$(REVB_EQ_WORK)/revision_a \
	  EQ_PLACED_DEF=$(REVB_SLICE_FINAL)/rlu_slice.def > $(REVB_EQ_WORK)/revision_a.log 2>&1; status=$$?; \
	  grep -E '$(EQUIVALENCE_LINES)' $(REVB_EQ_WORK)/revision_a.log | sed 's/^/revb:   /'; \
	  if [ $$status -ne 0 ] && grep -q -E '$(REVB_DIFFERS)' $(REVB_EQ_WORK)/revision_a.log; then \
	    echo "revb: slice ECO netlist differs from revision A's RTL, as it must: PASS"; \
	  else echo "revb: slice ECO netlist against revision A's RTL gave no verdict of difference: FAIL"; exit 1; fi
	@echo "revb: top ECO netlist against revision A's RTL, by sign-off's rtl check, log in build/signoff/$(REVB_TOP_NAME)_against_a.log"
	@sed -e 's|build/$(notdir $(TOP_BUILD))/final/|$(REVB_TOP_FINAL)/|' $(REVB_TOP_RELEASED_CONFIG) > $(REVB_TOP_AGAINST_A)
	@signoff run $(REVB_TOP_AGAINST_A) --only rtl --out build/signoff/$(REVB_TOP_NAME)_against_a -j 4 \
	  > build/signoff/$(REVB_TOP_NAME)_against_a.log 2>&1; \
	  grep -E '^(FAIL|PASS) +rtl|^SIGNOFF' build/signoff/$(REVB_TOP_NAME)_against_a.log | sed 's/^/revb:   /'; \
	  if grep -q -E '^FAIL +rtl' build/signoff/$(REVB_TOP_NAME)_against_a.log; then \
	    echo "revb: top ECO netlist differs from revision A's RTL, as it must: PASS"; \
	  else echo "revb: top ECO netlist against revision A's RTL did not fail: FAIL"; exit 1; fi

# Sign-off of revision B: the run of revision A's target with revision B's build, configurations and work folders.
# The checks read the ECOs' layouts, netlists, abstracts and sign-off runs, and the patched RTL.
REVB_SIGNOFF_LOGS = $(SIGNOFF_LOGS)_revb
REVB_CHECK_VARS := CHECK_SLICE_DEF=$(REVB_SLICE_FINAL)/rlu_slice.def CHECK_SLICE_NETLIST=$(REVB_SLICE_FINAL)/rlu_slice.v \
  CHECK_TOP_DEF=$(REVB_TOP_FINAL)/rlu_top.def CHECK_TOP_NETLIST=$(REVB_TOP_FINAL)/rlu_top.v \
  CHECK_TOP_TREE=$(REVB_TOP_FINAL)/rlu_top.def CHECK_TOP_SPEF=$(REVB_TOP_VIEWS)/rlu_top.spef \
  CHECK_SLICE_TREE=$(REVB_SLICE_RESULTS)/6_final.def CHECK_SLICE_SPEF=$(REVB_SLICE_VIEWS)/rlu_slice.spef \
  CHECK_SLICE_ABSTRACT=$(REVB_SLICE_VIEWS)/rlu_slice.lef CHECK_TOP_ABSTRACT=$(REVB_TOP_VIEWS)/rlu_top.lef \
  CHECK_TOP_MONITOR=flow/rlu_top/monitor.mk CHECK_SLICE_VIEWS=$(REVB_SLICE_VIEWS) \
  SHIP_TOP_FINAL=$(REVB_TOP_FINAL) SHIP_TOP_VIEWS=$(REVB_TOP_VIEWS) \
  SIM_SLICE_NETLIST=$(REVB_SLICE_FINAL)/rlu_slice.v SIM_TOP_NETLIST=$(REVB_TOP_FINAL)/rlu_top.v \
  SIM_SLICE_SYNTH=$(REVB_SLICE_SYNTH) SIM_TOP_SYNTH=$(REVB_TOP_SYNTH) \
  SIM_SLICE_DESIGN=$(REVB_SLICE_NAME) SIM_TOP_DESIGN=$(REVB_TOP_NAME) \
  SIM_WORK=build/simchecks_$(REVB_TAG) CHECK_WORK=build/checks_$(REVB_TAG) FLAT_WORK=build/flat/timing_$(REVB_TAG) \
  FLAT_SLICE_SIGNOFF=build/signoff/$(REVB_SLICE_NAME) FLAT_TOP_SIGNOFF=build/signoff/$(REVB_TOP_NAME)

.PHONY: signoff-revb

signoff-revb:
	@$(MAKE) --no-print-directory signoff-revision SIGNOFF_REVISION=B SIGNOFF_LOGS=$(REVB_SIGNOFF_LOGS) \
	  SIGNOFF_BUILD="$(SIGNOFF_BUILD) revb-source revb-build" SIGNOFF_SLICE_CONFIG=$(REVB_SLICE_CONFIG) \
	  SIGNOFF_TOP_CONFIG=$(REVB_TOP_CONFIG) SIGNOFF_MONITOR_CONFIG= SIGNOFF_SHIP_CONFIG=$(REVB_TOP_CONFIG) \
	  SIGNOFF_CHECK_VARS="$(REVB_CHECK_VARS)" SIGNOFF_LAST_CHECK=revb-checks

# Hand-off of revision B: the constraints, the timing model check, the tables of the documents and the set, each by
# revision A's target with revision B's views, sign-off runs and work folders. Revision A's layouts stay the start of
# every chain, so the released top's rules keep the released slice's views.
REVB_RUN_NAMES ?= $(if $(filter 1300,$(GRADE)),B7 B8 B8,B5 B6 B6)
REVB_HANDOFF_VARS = SLICE_VIEWS=$(REVB_SLICE_VIEWS) SLICE_FINAL=$(REVB_SLICE_FINAL) TOP_SLICE_VIEWS=$(SLICE_VIEWS) \
  SHIP_TOP_VIEWS=$(REVB_TOP_VIEWS) SHIP_TOP_FINAL=$(REVB_TOP_FINAL) PORT_WORK=build/ports_$(REVB_TAG) \
  PORT_SLICE_SIGNOFF=build/signoff/$(REVB_SLICE_NAME) PORT_TOP_SIGNOFF=build/signoff/$(REVB_TOP_NAME) \
  PORT_TOP_SLICE_VIEWS=$(REVB_SLICE_VIEWS) CHAIN_WORK=build/chains_$(REVB_TAG) HANDOFF=build/handoff_$(REVB_TAG) \
  DOC_FIGURES_DIR=doc/figures_$(REVB_TAG) DOC_SIM_LOGS=$(REVB_SIGNOFF_LOGS) DOC_SLICE_RUN=$(word 1,$(REVB_RUN_NAMES)) \
  DOC_TOP_RUN=$(word 2,$(REVB_RUN_NAMES)) DOC_START_RUN=$(word 3,$(REVB_RUN_NAMES))

.PHONY: handoff-revb handoff-constraints-revb check-models-revb doc-figures-revb

handoff-revb:
	@$(MAKE) --no-print-directory handoff-revision $(REVB_HANDOFF_VARS)

handoff-constraints-revb:
	@$(MAKE) --no-print-directory handoff-constraints $(REVB_HANDOFF_VARS)

check-models-revb:
	@$(MAKE) --no-print-directory check-models $(REVB_HANDOFF_VARS)

doc-figures-revb:
	@$(MAKE) --no-print-directory doc-figures $(REVB_HANDOFF_VARS)
