# Equivalence of the placed slice with its RTL

EQ_WORK ?= build/ci/equivalence
EQ_PLACED_DEF ?= $(SLICE_WORK)/def/3_place.def
EQ_STAGES ?= $(SLICE_WORK)/synth/stages
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 1200
EQ_REGISTERS ?= free
# RTL of the reference, the level's own unless another revision's is named
EQ_RTL ?= $(SLICE_RTL)
EQ_LIBS = $(SYNTH_CELL_LIBS) $(SYNTH_SRAM_LIBS)
EQ_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
EQ_EMPTY :=
EQ_SPACE := $(EQ_EMPTY) $(EQ_EMPTY)
EQ_COMMA := ,
EQ_LIST = [$(subst $(EQ_SPACE),$(EQ_COMMA)$(EQ_SPACE),$(strip $(foreach file,$(1),'$(file)')))]

# Register matching. The kit's flip-flops hold the complement of D in their Liberty model, so one-to-one pairing
# needs polarity: either, which in turn needs plain controls. Each scan input reads a register under another clock
# gate, which the control rule takes for a crossing that the RTL lacks, so the rule is off in that job, and the free
# job, which keeps it, runs as well (tools/README.rst).
EQ_MATCH_free := "mode: replace"
EQ_MATCH_paired := "registers: paired" "polarity: either" "controls: plain" "control_rule: off"

# Lines of the log that the CI step prints
EQUIVALENCE_LINES := ^(Verdict|eqcheck: (exit|proving))

.PHONY: equivalence-slice

# eqcheck refuses a path through a symbolic link (build/ is one) and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below. The scan outputs are taken off both sides and scan_en is held
# at 0, because the chains exist only in the layout.
equivalence-slice: $(EQ_PLACED_DEF) $(SLICE_NETLIST)
	$(if $(EQ_MATCH_$(EQ_REGISTERS)),,$(error EQ_REGISTERS is free or paired, not $(EQ_REGISTERS)))
	@rm -rf $(EQ_WORK)
	@mkdir -p $(EQ_WORK)/in
	@echo "eqcheck: reference of rlu_slice from $(words $(EQ_RTL)) RTL files"
	gatesyn ref --top rlu_slice $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_WORK)/in/findings.txt -o $(EQ_WORK)/in/reference.v $(EQ_RTL) > $(EQ_WORK)/reference.log 2>&1 \
	  || (tail $(EQ_WORK)/reference.log; exit 1)
	@echo "eqcheck: netlist of $(EQ_PLACED_DEF)"
	printf 'foreach lef {%s} { read_lef $$lef }\nread_def %s\nwrite_verilog %s\n' "$(EQ_LEFS)" \
	  $(abspath $(EQ_PLACED_DEF)) $(abspath $(EQ_WORK))/placed.v > $(EQ_WORK)/placed.tcl
	$(OPENROAD) -no_init -no_splash -exit $(EQ_WORK)/placed.tcl > $(EQ_WORK)/placed.log 2>&1 || (tail $(EQ_WORK)/placed.log; exit 1)
	sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \(\[[0-9:]*\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' \
	  $(EQ_WORK)/placed.v > $(EQ_WORK)/in/placed.v
	@if grep -q -E '^ *(scan_out[,)]|output .*scan_out;)' $(EQ_WORK)/in/placed.v; then \
	  echo "eqcheck: scan_out is still a port of $(EQ_WORK)/in/placed.v"; exit 1; fi
	cp -r $(EQ_STAGES) $(EQ_WORK)/in/stages
	@printf '%s\n' "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'rlu_slice'" \
	  "verilog_design2_top: 'rlu_slice'" \
	  "liberty_files: $(call EQ_LIST,$(EQ_LIBS))" \
	  $(EQ_MATCH_$(EQ_REGISTERS)) \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "report_json: 'report.json'" > $(EQ_WORK)/job.yaml
	@echo "eqcheck: proving with registers $(EQ_REGISTERS), log in $(EQ_WORK)/eqcheck.log"
	@cd -P $(EQ_WORK) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -o 'Verdict: .*' eqcheck.log || tail eqcheck.log; \
	  echo "eqcheck: exit $$status, only 0 passes"; exit $$status
