# Ometepe-RWV: synthesis and layout of rwv_part and rwv_top, and the checks on them
.DEFAULT_GOAL := all
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
BUILD := build
PART := $(BUILD)/part
TOP := $(BUILD)/top

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_RTL := $(call design_files,designs/rwv_part.json)
TOP_RTL := $(call design_files,design.json)

PLATFORM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
LOG_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
HISTORY_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

PART_FLOW_RESULTS := $(PART)/results/ihp-sg13g2/rwv_part/base
PART_PLACED := $(PART_FLOW_RESULTS)/3_place.odb
PART_ABSTRACT := $(PART)/abstract
TOP_FLOW_RESULTS := $(TOP)/results/ihp-sg13g2/rwv_top/base
TOP_PLACED := $(TOP_FLOW_RESULTS)/3_place.odb

include tools/tools.mk

.PHONY: all ci synth-part synth-top place-part place-top abstract-part early early-part early-top \
        check-floorplan check-part check-top clean
all: place-part place-top check-floorplan early

# What continuous integration runs: both levels through detailed placement with their checks, and
# (from tools/tools.mk) the equivalence check of the placed partition
ci: place-part check-part early-part place-top check-top early-top

# Synthesis
synth-part: $(PART)/synth.v
synth-top: $(TOP)/synth.v

# The partition's outline is fixed and nearly full, so it is synthesized with the longest search on cell
# sizes, for the smallest netlist that meets its clock (1.9% less area). The top keeps the default search:
# at the longest one its netlist did not route clean (run top-31).
$(PART)/synth.v: $(PART_RTL) constraints/rwv_part.func.sdc tools/synth.tcl designs/rwv_part.json
	mkdir -p $(PART)
	$(call synthesize,rwv_part,$(PART),constraints/rwv_part.func.sdc,$(PART_RTL),-keep lms_chan -effort max)

$(TOP)/synth.v: $(TOP_RTL) constraints/rwv_top.func.sdc tools/synth.tcl design.json
	mkdir -p $(TOP)
	$(call synthesize,rwv_top,$(TOP),constraints/rwv_top.func.sdc,$(TOP_RTL),-blackbox rwv_part)

# Utilization that both levels' synthesized areas give in their fixed outlines
AREA_LEFS = $(PLATFORM_LEFS) $(LOG_SRAM_LEF) $(HISTORY_SRAM_LEF)
$(BUILD)/%/area.txt: $(BUILD)/%/synth.v flow/scripts/cell_area.tcl flow/scripts/scan_cells.tcl
	NETLIST=$< LEFS="$(AREA_LEFS)" OUTPUT=$@ openroad -exit -no_splash flow/scripts/cell_area.tcl > $(@D)/area.log 2>&1

$(BUILD)/floorplan.txt: $(PART)/area.txt $(TOP)/area.txt flow/scripts/size_floorplan.tcl flow/rwv_part/config.mk \
                        flow/rwv_top/config.mk
	PART_AREA=$(PART)/area.txt TOP_AREA=$(TOP)/area.txt SUMMARY=$@.new tclsh flow/scripts/size_floorplan.tcl
	mv $@.new $@
	cat $@

# Layout through detailed placement. The flow starts over whenever one of its inputs changes.
FLOW_SCRIPTS := $(filter-out flow/scripts/check_floorplan.tcl flow/scripts/check_rwv_%.tcl flow/scripts/utilization.tcl \
                  flow/scripts/abstract.tcl flow/scripts/picture.tcl flow/scripts/part_pictures.tcl flow/scripts/area_classes.tcl \
                  flow/scripts/extract.tcl flow/scripts/path_correlation.tcl,$(wildcard flow/scripts/*.tcl))
run_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1))/config.mk \
           WORK_HOME=$(abspath $(2)) BUILD=$(abspath $(2)) NUM_CORES=$(THREADS) $(FLOW_PROGRAM) $(FLOW_SETTINGS)

# The flow goes on from a placed level without starting over, given its synthesis as old
keep_synthesis = -o $(1)/1_2_yosys.v -o $(1)/1_2_yosys.sdc

PART_FLOW_FILES := $(filter-out flow/rwv_part/eco_repair.tcl,$(wildcard flow/rwv_part/*))
place-part: $(PART_PLACED)
$(PART_PLACED): $(PART)/synth.v $(PART)/area.txt constraints/rwv_part.func.sdc $(PART_FLOW_FILES) $(FLOW_SCRIPTS)
	rm -rf $(PART)/results $(PART)/logs $(PART)/reports $(PART)/objects
	$(call run_flow,flow/rwv_part,$(PART)) place

place-top: $(TOP_PLACED)
$(TOP_PLACED): $(TOP)/synth.v $(BUILD)/floorplan.txt $(PART_ABSTRACT)/rwv_part.lef constraints/rwv_top.func.sdc \
               $(wildcard flow/rwv_top/*) $(FLOW_SCRIPTS)
	rm -rf $(TOP)/results $(TOP)/logs $(TOP)/reports $(TOP)/objects
	$(call run_flow,flow/rwv_top,$(TOP)) place

# Clock tree, routing and GDS. grt-* stops after global routing, where congestion and timing are judged first.
PART_ROUTED := $(PART_FLOW_RESULTS)/6_final.gds
PART_ECO := $(PART)/eco
PART_RESULTS := $(PART)/results/ihp-sg13g2/rwv_part/eco
PART_FINAL := $(PART_RESULTS)/6_final.gds
TOP_ROUTED := $(TOP_FLOW_RESULTS)/6_final.gds
TOP_ECO := $(TOP)/eco
TOP_ECO_RESULTS := $(TOP)/results/ihp-sg13g2/rwv_top/eco
TOP_FINAL := $(TOP_ECO_RESULTS)/6_final.gds
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
.PHONY: grt-part grt-top route-part route-top
grt-part: $(PART_PLACED)
	$(call run_flow,flow/rwv_part,$(PART)) $(call keep_synthesis,$(abspath $(PART_FLOW_RESULTS))) grt
grt-top: $(TOP_PLACED)
	$(call run_flow,flow/rwv_top,$(TOP)) $(call keep_synthesis,$(abspath $(TOP_FLOW_RESULTS))) grt

route-part: $(PART_FINAL)
$(PART_ROUTED): $(PART_PLACED)
	$(call run_flow,flow/rwv_part,$(PART)) $(call keep_synthesis,$(abspath $(PART_FLOW_RESULTS))) finish
route-top: $(TOP_FINAL)
$(TOP_ROUTED): $(TOP_PLACED)
	$(call run_flow,flow/rwv_top,$(TOP)) $(call keep_synthesis,$(abspath $(TOP_FLOW_RESULTS))) finish

# ECO of the routed partition: setup, hold and the limits repaired on sign-off's extraction, in the
# functional mode and then in scan shift (eco_repair.tcl), again on the routed result until a pass finds
# both modes clean, at most REPAIR_PASSES times. A clean layout goes through unchanged. The result goes
# through the flow's final report and GDS as the layout variant eco.
PART_LEFS = $(PLATFORM_LEFS) $(LOG_SRAM_LEF)
PART_ECO_INPUTS := flow/rwv_part/eco_repair.tcl flow/scripts/extract.tcl constraints/rwv_part.func.sdc \
                   constraints/rwv_part.shift.sdc
$(PART_RESULTS)/6_1_fill.odb: $(PART_ROUTED) $(PART_ECO_INPUTS)
	rm -rf $(PART_ECO) $(PART_RESULTS) $(PART)/logs/ihp-sg13g2/rwv_part/eco $(PART)/reports/ihp-sg13g2/rwv_part/eco
	mkdir -p $(PART_ECO) $(PART_RESULTS)
	for kind in odb def v; do cp $(PART_FLOW_RESULTS)/6_final.$$kind $(PART_ECO)/r0.$$kind; done
	set -e; previous=$(PART_ECO)/r0; pass=1; \
	while :; do \
	  clean=1; \
	  for mode in func shift; do \
	    LEFS="$(PART_LEFS)" DEF=$$previous.def CORNERS="slow fast" PREFIX=$$previous openroad -exit -no_splash \
	      -threads $(THREADS) flow/scripts/extract.tcl > $$previous.extract.log 2>&1; \
	    repair=$(PART_ECO)/repair$${pass}_$$mode; \
	    DATABASE=$$previous.odb MODE=$$mode CONSTRAINTS=constraints/rwv_part.$$mode.sdc SPEF_SLOW=$${previous}_slow.spef \
	      SPEF_FAST=$${previous}_fast.spef OUTPUT=$$repair.odb REPORT=$$repair.txt DRC_REPORT=$$repair.drc.rpt \
	      FILL_CELLS="$(FILL_CELLS)" ESTIMATES_TCL=$(abspath tools/estimates.tcl) $(run_on_layout) -threads $(THREADS) \
	      flow/rwv_part/eco_repair.tcl > $$repair.log 2>&1; \
	    cat $$repair.txt; \
	    grep -q "^$$mode clean$$" $$repair.txt || clean=0; \
	    previous=$$repair; \
	  done; \
	  if [ $$clean = 1 ] || [ $$pass -ge $(REPAIR_PASSES) ]; then break; fi; \
	  pass=$$((pass + 1)); \
	done; \
	cp $$previous.odb $@; cp $(PART_FLOW_RESULTS)/6_final.sdc $(PART_RESULTS)/6_1_fill.sdc
$(PART_FINAL): $(PART_RESULTS)/6_1_fill.odb
	$(call run_flow,flow/rwv_part,$(PART)) FLOW_VARIANT=eco do-6_report do-gds

# ECO of the routed top, in rounds on its database: each round extracts the layout as sign-off does,
# times the trees (clock_dump.tcl) and both levels flat (the clock report), chooses the delay cells to
# take out, change or add (clock_decide.py) while the clock report fails, and the drivers of nets near
# their slew or load limit to make larger (electrical_decide.tcl), and carries that out with the touched
# nets routed again (clock_apply.tcl). No round changes or takes out a cell that the round before
# changed or put in. The rounds stop when nothing is left to change, or after ECO_ROUNDS. Then setup,
# hold and the limits are repaired on a new extraction, in the functional mode and then in scan shift
# (eco_repair.tcl), again on the routed result until a pass finds both modes clean, at most
# REPAIR_PASSES times: the first pass repairs on estimates for its new nets, and their routes came out
# 0.31 ns slower on one path (run top-27). The repair's routing can move a clock sink by some 10 ps,
# which put one ungated sink 2 ps past the window in run top-28, so the clock report is read again on
# the repaired layout, and where it fails the rounds and the repair run once more (ECO_SWEEPS). The
# result goes through the flow's final report and GDS as the layout variant eco.
ECO_ROUNDS ?= 8
REPAIR_PASSES ?= 3
ECO_SWEEPS ?= 2
TOP_LEFS = $(PLATFORM_LEFS) $(HISTORY_SRAM_LEF) $(PART_ABSTRACT)/rwv_part.lef
ECO_INPUTS := $(wildcard flow/rwv_top/clock_*) flow/rwv_top/electrical_decide.tcl flow/rwv_top/eco_repair.tcl \
              flow/scripts/extract.tcl flow/scripts/clock_balance.tcl flow/checks/clock_report.tcl flow/checks/port_wire.tcl \
              flow/checks/load_levels.tcl constraints/rwv_top.func.sdc constraints/rwv_top.shift.sdc
$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ROUTED) $(ECO_INPUTS)
	rm -rf $(TOP_ECO) $(TOP_ECO_RESULTS) $(TOP)/logs/ihp-sg13g2/rwv_top/eco $(TOP)/reports/ihp-sg13g2/rwv_top/eco
	mkdir -p $(TOP_ECO) $(TOP_ECO_RESULTS)
	cp $(TOP_FLOW_RESULTS)/6_final.odb $(TOP_ECO)/r0.odb
	cp $(TOP_FLOW_RESULTS)/6_final.def $(TOP_ECO)/r0.def
	cp $(TOP_FLOW_RESULTS)/6_final.v $(TOP_ECO)/r0.v
	set -e; n=0; sweep=1; \
	while :; do \
	first=$$n; \
	while :; do \
	  r=$(TOP_ECO)/r$$n; \
	  LEFS="$(TOP_LEFS)" DEF=$$r.def PREFIX=$$r openroad -exit -no_splash -threads $(THREADS) \
	    flow/scripts/extract.tcl > $$r.extract.log 2>&1; \
	  DATABASE=$$r.odb SPEF=$${r}_slow.spef CONSTRAINTS=constraints/rwv_top.func.sdc PART_LIBERTY_SLOW=$(PART_ABSTRACT)/rwv_part_slow.lib \
	    OUTPUT=$$r.tsv WHATIF=$$r.whatif.tsv $(run_on_layout) flow/rwv_top/clock_dump.tcl > $$r.dump.log 2>&1; \
	  MODE=func CORNER=slow SDC=constraints/rwv_top.func.sdc TOP_NETLIST=$$r.v TOP_SPEF=$${r}_slow.spef \
	    PART_NETLIST=$(PART_RESULTS)/6_final.v PART_SPEF=$(PART_ABSTRACT)/extracted_slow.spef REPORT=$$r.clocks.txt \
	    $(run_on_layout) flow/checks/clock_report.tcl > $$r.clocks.log 2>&1 || test -s $$r.clocks.txt; \
	  PREVIOUS=$(TOP_ECO)/r$$((n - 1)).decisions.tsv PREVIOUS_INSERTED=$$r.inserted WHATIF=$$r.whatif.tsv \
	    python3 flow/rwv_top/clock_decide.py $$r.tsv $(PART_ABSTRACT)/rwv_part_slow.lib $$r.clock_decisions.tsv $$r.summary.txt \
	    $$r.clocks.txt > /dev/null; \
	  if [ "$$(tail -1 $$r.clocks.txt)" = PASS ]; then : > $$r.clock_decisions.tsv; fi; \
	  DATABASE=$$r.odb SPEF=$${r}_slow.spef CONSTRAINTS=constraints/rwv_top.func.sdc \
	    PART_LIBERTY_SLOW=$(PART_ABSTRACT)/rwv_part_slow.lib OUTPUT=$$r.electrical.tsv \
	    $(run_on_layout) flow/rwv_top/electrical_decide.tcl > $$r.electrical.log 2>&1; \
	  cat $$r.clock_decisions.tsv $$r.electrical.tsv > $$r.decisions.tsv; \
	  echo "round $$n: $$(grep -c . $$r.clock_decisions.tsv) clock and $$(grep -c . $$r.electrical.tsv) load changes; clock report $$(tail -1 $$r.clocks.txt)"; \
	  if [ $$((n - first)) -ge $(ECO_ROUNDS) ] || [ ! -s $$r.decisions.tsv ]; then break; fi; \
	  DATABASE=$$r.odb DECISIONS=$$r.decisions.tsv OUTPUT=$(TOP_ECO)/r$$((n + 1)).odb DRC_REPORT=$$r.drc.rpt \
	    PART_LIBERTY_SLOW=$(PART_ABSTRACT)/rwv_part_slow.lib FILL_CELLS="$(FILL_CELLS)" \
	    $(run_on_layout) -threads $(THREADS) flow/rwv_top/clock_apply.tcl > $$r.apply.log 2>&1; \
	  n=$$((n + 1)); \
	done; \
	previous=$(TOP_ECO)/r$$n; pass=1; \
	while :; do \
	  clean=1; \
	  for mode in func shift; do \
	    LEFS="$(TOP_LEFS)" DEF=$$previous.def CORNERS="slow fast" PREFIX=$$previous openroad -exit -no_splash \
	      -threads $(THREADS) flow/scripts/extract.tcl > $$previous.extract.log 2>&1; \
	    repair=$(TOP_ECO)/repair$${sweep}.$${pass}_$$mode; \
	    DATABASE=$$previous.odb MODE=$$mode CONSTRAINTS=constraints/rwv_top.$$mode.sdc SPEF_SLOW=$${previous}_slow.spef \
	      SPEF_FAST=$${previous}_fast.spef PART_ABSTRACT=$(PART_ABSTRACT) OUTPUT=$$repair.odb \
	      REPORT=$$repair.txt DRC_REPORT=$$repair.drc.rpt FILL_CELLS="$(FILL_CELLS)" \
	      ESTIMATES_TCL=$(abspath tools/estimates.tcl) $(run_on_layout) -threads $(THREADS) flow/rwv_top/eco_repair.tcl \
	      > $$repair.log 2>&1; \
	    cat $$repair.txt; \
	    grep -q "^$$mode clean$$" $$repair.txt || clean=0; \
	    previous=$$repair; \
	  done; \
	  if [ $$clean = 1 ] || [ $$pass -ge $(REPAIR_PASSES) ]; then break; fi; \
	  pass=$$((pass + 1)); \
	done; \
	if [ $$sweep -ge $(ECO_SWEEPS) ]; then break; fi; \
	LEFS="$(TOP_LEFS)" DEF=$$previous.def PREFIX=$$previous openroad -exit -no_splash -threads $(THREADS) \
	  flow/scripts/extract.tcl > $$previous.extract.log 2>&1; \
	MODE=func CORNER=slow SDC=constraints/rwv_top.func.sdc TOP_NETLIST=$$previous.v TOP_SPEF=$${previous}_slow.spef \
	  PART_NETLIST=$(PART_RESULTS)/6_final.v PART_SPEF=$(PART_ABSTRACT)/extracted_slow.spef REPORT=$$previous.clocks.txt \
	  $(run_on_layout) flow/checks/clock_report.tcl > $$previous.clocks.log 2>&1 || test -s $$previous.clocks.txt; \
	echo "after the repair of sweep $$sweep: clock report $$(tail -1 $$previous.clocks.txt)"; \
	if [ "$$(tail -1 $$previous.clocks.txt)" = PASS ]; then break; fi; \
	n=$$((n + 1)); sweep=$$((sweep + 1)); \
	for kind in odb def v; do cp $$previous.$$kind $(TOP_ECO)/r$$n.$$kind; done; \
	done; \
	cp $$previous.odb $@; cp $(TOP_FLOW_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
$(TOP_FINAL): $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(call run_flow,flow/rwv_top,$(TOP)) FLOW_VARIANT=eco do-6_report do-gds

# Setup path of the routed partition before its ECO, net by net: the flow's global-route estimates of
# 5_1_grt.odb against sign-off's extraction of 6_final.def (runs/part-readback-correlation.rst). The
# extraction's table gives the path, and the estimate's run times exactly its pins and writes the report.
PART_CORRELATION = $(PART)/correlation
CORRELATION_ENDPOINT ?= u_log.reg_rdata[3]$$_DFFE_PN0P_/D
.PHONY: correlation-part
correlation-part: $(PART_CORRELATION)/path.rpt
$(PART_CORRELATION)/path.rpt: $(PART_ROUTED) flow/scripts/path_correlation.tcl flow/scripts/extract.tcl \
                              flow/scripts/estimates.tcl tools/estimates.tcl constraints/rwv_part.func.sdc
	rm -rf $(PART_CORRELATION)
	mkdir -p $(PART_CORRELATION)
	LEFS="$(PART_LEFS)" DEF=$(PART_FLOW_RESULTS)/6_final.def CORNERS="slow fast" PREFIX=$(PART_CORRELATION)/extracted \
	  openroad -exit -no_splash -threads $(THREADS) flow/scripts/extract.tcl > $(PART_CORRELATION)/extract.log 2>&1
	DATABASE=$(PART_FLOW_RESULTS)/6_final.odb CONSTRAINTS=constraints/rwv_part.func.sdc \
	  ENDPOINT='$(CORRELATION_ENDPOINT)' SPEF_SLOW=$(PART_CORRELATION)/extracted_slow.spef \
	  SPEF_FAST=$(PART_CORRELATION)/extracted_fast.spef OUTPUT=$(PART_CORRELATION)/extraction.tsv \
	  ESTIMATES_TCL=$(abspath tools/estimates.tcl) $(run_on_layout) -threads $(THREADS) flow/scripts/path_correlation.tcl \
	  > $(PART_CORRELATION)/extraction.log 2>&1
	DATABASE=$(PART_FLOW_RESULTS)/5_1_grt.odb CONSTRAINTS=constraints/rwv_part.func.sdc \
	  ESTIMATE_SPEF=$(PART_CORRELATION)/estimate.spef OTHER_TABLE=$(PART_CORRELATION)/extraction.tsv \
	  OUTPUT=$(PART_CORRELATION)/estimate.tsv REPORT=$@.new ESTIMATES_TCL=$(abspath tools/estimates.tcl) \
	  $(run_on_layout) -threads $(THREADS) flow/scripts/path_correlation.tcl > $(PART_CORRELATION)/estimate.log 2>&1
	mv $@.new $@
	cat $@

# Views of the routed partition for the top: one session for each corner, and the LEF abstract
abstract-part: $(PART_ABSTRACT)/rwv_part.lef
$(PART_ABSTRACT)/rwv_part.lef: $(PART_FINAL) flow/scripts/abstract.tcl flow/scripts/extract.tcl constraints/rwv_part.func.sdc
	mkdir -p $(PART_ABSTRACT)
	LEFS="$(PLATFORM_LEFS) $(LOG_SRAM_LEF)" DEF=$(PART_RESULTS)/6_final.def CORNERS="fast typ slow" \
	  PREFIX=$(PART_ABSTRACT)/extracted openroad -exit -no_splash -threads $(THREADS) flow/scripts/extract.tcl \
	  > $(PART_ABSTRACT)/extract.log 2>&1
	for corner in fast typ slow; do \
	  DATABASE=$(PART_RESULTS)/6_final.odb CONSTRAINTS=constraints/rwv_part.func.sdc CORNER=$$corner OUTPUT=$(PART_ABSTRACT) \
	    SPEF=$(PART_ABSTRACT)/extracted_$$corner.spef $(run_on_layout) flow/scripts/abstract.tcl > $(PART_ABSTRACT)/$$corner.log 2>&1 || exit 1; \
	done

# Pictures of both levels for the documents, from their final layouts: the partition's, and the top's
# overview, placement, clock trees and global routing congestion. The top's are drawn by the GUI offscreen.
.PHONY: pictures
pictures:
	QT_QPA_PLATFORM=offscreen LEFS="$(PLATFORM_LEFS) $(LOG_SRAM_LEF)" DEF=$(PART_RESULTS)/6_final.def \
	  IMAGE=doc/rwv_part.png WIDTH=320 openroad -exit -no_splash flow/scripts/picture.tcl > $(PART)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LEFS="$(PLATFORM_LEFS) $(LOG_SRAM_LEF)" DEF=$(PART_RESULTS)/6_final.def IMAGE=doc/rwv_part_layout.png \
	  WIDTH=1000 openroad -gui -exit -no_splash -no_settings flow/scripts/part_pictures.tcl > $(PART)/part_pictures.log 2>&1
	QT_QPA_PLATFORM=offscreen LEFS="$(TOP_LEFS)" DEF=$(TOP_ECO_RESULTS)/6_final.def MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  OVERVIEW=doc/rwv_top.png PLACEMENT=doc/rwv_top_placement.png CLOCKS=doc/rwv_top_clocks.png CONGESTION=doc/rwv_top_congestion.png \
	  openroad -gui -exit -no_splash -no_settings -threads $(THREADS) flow/scripts/top_pictures.tcl > $(TOP)/picture.log 2>&1

# Floorplan, scan and settings checks, with the utilization at the start of placement
check-floorplan: check-part check-top
check-part: $(PART_PLACED)
	LEVEL=rwv_part FLOORPLAN=$(PART_FLOW_RESULTS)/2_floorplan.def PLACED=$(PART_FLOW_RESULTS)/3_place.def \
	  CONFIG=flow/rwv_part/config.mk LEFS="$(PLATFORM_LEFS) $(LOG_SRAM_LEF)" \
	  openroad -exit -no_splash flow/scripts/check_floorplan.tcl
check-top: $(TOP_PLACED)
	LEVEL=rwv_top FLOORPLAN=$(TOP_FLOW_RESULTS)/2_floorplan.def PLACED=$(TOP_FLOW_RESULTS)/3_place.def \
	  CONFIG=flow/rwv_top/config.mk LEFS="$(PLATFORM_LEFS) $(HISTORY_SRAM_LEF) $(PART_ABSTRACT)/rwv_part.lef" \
	  openroad -exit -no_splash flow/scripts/check_floorplan.tcl

# Sign-off's early checks: constraints against the specification's limits, at every mode and corner
early: early-part early-top
early-part: $(PART_PLACED)
	signoff run signoff/rwv_part.toml --early $(PART_FLOW_RESULTS)/3_place.def
early-top: $(TOP_PLACED)
	signoff run signoff/rwv_top.toml --early $(TOP_FLOW_RESULTS)/3_place.def

clean:
	rm -rf $(PART) $(TOP)

# Sign-off: both levels built anew to GDS, the sign-off command on the partition and then on the top, one
# whole run at a time, then the project's own checks, the hand-off views and their check. Every step runs
# even when one before it fails, so that the pending list sees every miss; the target fails if any step
# did. It takes hours, outside CI.
.PHONY: signoff
signoff:
	rm -rf $(PART) $(TOP)
	status=0; \
	$(MAKE) --no-print-directory route-part || status=1; \
	signoff run signoff/rwv_part.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory route-top || status=1; \
	signoff run signoff/rwv_top.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status

# The landing checks that CI runs
.PHONY: test
test:
	bash tests/landing.sh

# Own checks on the routed levels
include flow/checks/checks.mk

# Hand-off views of both levels
include flow/views/views.mk

# Proofs outside CI: the partition's RTL against release 1.0's, and the properties that its surviving
# mutants rest on
include formal/equivalence.mk
include formal/formal.mk
