# Commands of the team's tools, for the Makefile: gatesyn synthesizes, laypnr runs the layout flow and
# reads its databases, eqcheck proves the partition's placed netlist against the RTL.
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck

# Synthesis of one level: $(call synthesize,TOP,FOLDER,SDC,SOURCES,OPTIONS)
synthesize = $(GATESYN) tools/synth.tcl -top $(1) -out $(2) -sdc $(3) -threads $(THREADS) $(5) $(4) > $(2)/synth.log 2>&1

# The layout flow, and own scripts on its databases. laypnr's estimates follow the extraction rules
# (estimates.tcl), and its tree builder balances by delay alone, without inverters.
FLOW_PROGRAM = OPENROAD_EXE=$(LAYPNR) ESTIMATES_TCL=$(abspath tools/estimates.tcl) \
               CLOCK_TREE_OPTIONS="-no_timing -no_inverters"
run_on_layout = $(LAYPNR) -exit -no_splash

# Equivalence of the partition's placed netlist, scan chains stitched, with its RTL
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PART_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIVALENCE = $(PART)/equivalence
comma = ,
space = $(subst x, ,x)

.PHONY: eqcheck-part
all ci: eqcheck-part
eqcheck-part: $(PART_PLACED)
	rm -rf $(EQUIVALENCE)
	mkdir -p $(EQUIVALENCE)/in
	$(GATESYN) ref --top rwv_part $(addprefix --lib ,$(PART_LIBS)) --remove-port scan_out \
	  -o $(EQUIVALENCE)/in/reference.v --findings $(EQUIVALENCE)/reference.findings $(PART_RTL) \
	  > $(EQUIVALENCE)/reference.log 2>&1
	cp -r $(PART)/stages $(EQUIVALENCE)/in/stages
	DATABASE=$(PART_FLOW_RESULTS)/3_place.odb OUTPUT=$(EQUIVALENCE)/in/placed.v \
	  $(run_on_layout) tools/eqcheck_netlist.tcl > $(EQUIVALENCE)/netlist.log 2>&1
	sed "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(PART_LIBS),'$(lib)'))|" tools/eqcheck_part.yaml \
	  > $(EQUIVALENCE)/job.yaml
	cd "$$(realpath $(EQUIVALENCE))" && $(EQCHECK) --config job.yaml > check.log 2>&1; \
	  status=$$?; tail -5 check.log; exit $$status

# Four-state simulation of a bench, with the kit's cell and memory models as libraries and their timing
# checks off, since the RTL carries no delays: $(call four_state_sim,TOP,SOURCES,MODELS)
POPPY ?= poppy
four_state_sim = $(POPPY) sim -nospecify --top $(1) --seed 1 $(2) $(addprefix -v ,$(3))

# The bench's runs (design.json) in four states from power-up, with the kit's models: each run must exit 0,
# print BENCH PASS and print no ERROR line. The case runs the RTL with the reset value taken off the
# merger's output valid, which then stays high through a core reset, and must fail.
BENCH_FOUR_STATE = $(BUILD)/bench-four-state
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MODELS = $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v $(MEMORY_MODELS)
bench_four_state = python3 tb/bench_runs.py --design design.json $(1) -- \
  $(call four_state_sim,rwv_tb,-I tb $(2) $(BENCH_FILES),$(BENCH_MODELS))
.PHONY: bench-four-state bench-four-state-case
all ci: bench-four-state bench-four-state-case
bench-four-state:
	rm -rf $(BENCH_FOUR_STATE)
	$(call bench_four_state,--out $(BENCH_FOUR_STATE),$(TOP_RTL))
bench-four-state-case:
	rm -rf $(BENCH_FOUR_STATE)-case
	mkdir -p $(BENCH_FOUR_STATE)-case/rtl
	sed -f tests/cases/rec_merge.valid_without_reset.sed rtl/rec_merge.sv > $(BENCH_FOUR_STATE)-case/rtl/rec_merge.sv
	! cmp -s rtl/rec_merge.sv $(BENCH_FOUR_STATE)-case/rtl/rec_merge.sv
	$(call bench_four_state,--out $(BENCH_FOUR_STATE)-case --only "+test=reset_core",\
	  $(patsubst rtl/rec_merge.sv,$(BENCH_FOUR_STATE)-case/rtl/rec_merge.sv,$(TOP_RTL))) > /dev/null || true
	grep -q '^FAIL$$' $(BENCH_FOUR_STATE)-case/report.txt
	grep -q 'ERROR lines, first: ERROR .*grade_valid' $(BENCH_FOUR_STATE)-case/report.txt
	@echo "case merger's valid without its reset value: the bench runs failed as they must"
