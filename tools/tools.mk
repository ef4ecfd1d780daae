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
