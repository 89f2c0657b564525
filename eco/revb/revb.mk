# Revision B sources

# Revision B is revision A with the patches of eco/revb applied to a copy, so that the released sources stay as they
# are and make still rebuilds revision A's databases
REVB_SOURCE := build/revb/source
REVB_PATCHES := $(sort $(wildcard eco/revb/*.patch))
REVB_INPUTS := $(shell git ls-files rtl tb model tests/cases 2>/dev/null)

.PHONY: revb-source

revb-source: $(REVB_SOURCE)/applied

# Copy, patch, and write the lookup vectors again from the patched model with the seed of the committed ones
$(REVB_SOURCE)/applied: $(REVB_PATCHES) $(REVB_INPUTS) eco/revb/revb.mk
	@rm -rf $(REVB_SOURCE)
	@mkdir -p $(REVB_SOURCE)/tests
	@cp -a rtl tb model $(REVB_SOURCE)/
	@cp -a tests/cases $(REVB_SOURCE)/tests/
	@for patch in $(REVB_PATCHES); do \
	  echo "revb: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -p1 -d $(REVB_SOURCE) < $$patch || exit 1; \
	done
	@seed=$$(sed -n '1s/.*--seed \([0-9]*\).*/\1/p' tests/cases/lookup_expected.hex); \
	  test -n "$$seed" || (echo "revb: no seed in tests/cases/lookup_expected.hex"; exit 1); \
	  $(PYTHON) $(REVB_SOURCE)/tests/cases/gen_lookup_vectors.py --seed $$seed --out $(REVB_SOURCE)/tests/cases > /dev/null
	@$(PYTHON) $(REVB_SOURCE)/model/test_model.py > $(REVB_SOURCE)/model_test.log 2>&1 \
	  || (tail $(REVB_SOURCE)/model_test.log; exit 1)
	@for file in tests/cases/lookup_*.hex; do \
	  if cmp -s $$file $(REVB_SOURCE)/$$file; then echo "revb: $$file unchanged"; \
	  else echo "revb: $$file differs from revision A's"; fi; \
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

# Settings of the level's own layout: routing layers and the repair margins in ps
REVB_SLICE_LAYERS := M2-M6 M4-M6
REVB_TOP_LAYERS := M2-M7 M4-M7
REVB_SLICE_MARGINS := 30 17
REVB_TOP_MARGINS := 0 10

.PHONY: revb-synth revb-slice revb-top revb-build revb-check-slice-abstract

revb-synth: $(REVB_SLICE_SYNTH) $(REVB_TOP_SYNTH)
revb-slice: $(addprefix $(REVB_SLICE_FINAL)/rlu_slice,.def .gds .v .synth.v) \
  $(addprefix $(REVB_SLICE_VIEWS)/rlu_slice,.lef _SS.lib _FF.lib _TT.lib .gds .v _SS.spef _FF.spef _TT.spef)
revb-top: $(addprefix $(REVB_TOP_FINAL)/rlu_top,.def .gds .v .synth.v) \
  $(addprefix $(REVB_TOP_VIEWS)/rlu_top,.lef _SS.lib _FF.lib _TT.lib .v _SS.spef _FF.spef _TT.spef)
revb-build: revb-slice revb-check-slice-abstract revb-top

$(REVB_SLICE_RTL) $(REVB_TOP_RTL): $(REVB_SOURCE)/applied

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
