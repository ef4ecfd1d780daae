# Hand-off views of both levels from their final layouts, in build/views/rwv_part and build/views/rwv_top.
# The partition's LEF, Liberty and SPEF are those of abstract-part, which the top was built with.
VIEWS := $(BUILD)/views
PART_VIEWS := $(VIEWS)/rwv_part
TOP_VIEWS := $(VIEWS)/rwv_top
VIEW_LOGS := $(VIEWS)/logs
VIEW_CORNERS := slow typ fast
KIT_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
MEMORY_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CELL_LIBERTY_slow := $(KIT_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIBERTY_typ := $(KIT_LIBERTY)/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIBERTY_fast := $(KIT_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib
MEMORY_CORNER_slow := slow_1p08V_125C
MEMORY_CORNER_typ := typ_1p20V_25C
MEMORY_CORNER_fast := fast_1p32V_m55C

level_views = $(addprefix $(1)/$(2),.gds .lef .v .pg.v .func.sdc .shift.sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
PART_VIEW_FILES := $(call level_views,$(PART_VIEWS),rwv_part)
TOP_VIEW_FILES := $(call level_views,$(TOP_VIEWS),rwv_top)

.PHONY: views view-clock-reports check-views check-views-cases
views: $(PART_VIEW_FILES) $(TOP_VIEW_FILES) view-clock-reports

# Partition
$(PART_VIEWS)/rwv_part.gds: $(PART_FINAL)
	mkdir -p $(@D)
	cp $< $@
$(PART_VIEWS)/rwv_part.lef: $(PART_ABSTRACT)/rwv_part.lef
	mkdir -p $(@D)
	cp $< $@
$(PART_VIEWS)/rwv_part_%.lib: $(PART_ABSTRACT)/rwv_part.lef
	mkdir -p $(@D)
	cp $(PART_ABSTRACT)/rwv_part_$*.lib $@
$(PART_VIEWS)/rwv_part_%.spef: $(PART_ABSTRACT)/rwv_part.lef
	mkdir -p $(@D)
	cp $(PART_ABSTRACT)/extracted_$*.spef $@
$(PART_VIEWS)/rwv_part.v $(PART_VIEWS)/rwv_part.pg.v &: $(PART_FINAL) flow/views/layout_views.tcl
	mkdir -p $(@D) $(VIEW_LOGS)
	DATABASE=$(PART_RESULTS)/6_final.odb NETLIST=$(PART_VIEWS)/rwv_part.v POWER_NETLIST=$(PART_VIEWS)/rwv_part.pg.v \
	  $(run_on_layout) flow/views/layout_views.tcl > $(VIEW_LOGS)/rwv_part.layout.log 2>&1
$(PART_VIEWS)/rwv_part.%.sdc: constraints/rwv_part.%.sdc
	mkdir -p $(@D)
	cp $< $@

# Top: its parasitics extracted as sign-off does, and its timing model at each corner in a session of its
# own, with the partition's view of that corner and the history SRAM's Liberty
$(TOP_VIEWS)/rwv_top.gds: $(TOP_FINAL)
	mkdir -p $(@D)
	cp $< $@
$(TOP_VIEWS)/rwv_top.v $(TOP_VIEWS)/rwv_top.pg.v $(TOP_VIEWS)/rwv_top.lef &: $(TOP_FINAL) flow/views/layout_views.tcl
	mkdir -p $(@D) $(VIEW_LOGS)
	DATABASE=$(TOP_ECO_RESULTS)/6_final.odb NETLIST=$(TOP_VIEWS)/rwv_top.v POWER_NETLIST=$(TOP_VIEWS)/rwv_top.pg.v \
	  LEF=$(TOP_VIEWS)/rwv_top.lef $(run_on_layout) flow/views/layout_views.tcl > $(VIEW_LOGS)/rwv_top.layout.log 2>&1
$(VIEW_CORNERS:%=$(TOP_VIEWS)/rwv_top_%.spef) &: $(TOP_FINAL) $(PART_ABSTRACT)/rwv_part.lef flow/scripts/extract.tcl
	mkdir -p $(@D) $(VIEW_LOGS)
	LEFS="$(TOP_LEFS)" DEF=$(TOP_ECO_RESULTS)/6_final.def CORNERS="$(VIEW_CORNERS)" PREFIX=$(TOP_VIEWS)/rwv_top \
	  openroad -exit -no_splash -threads $(THREADS) flow/scripts/extract.tcl > $(VIEW_LOGS)/rwv_top.extract.log 2>&1
$(TOP_VIEWS)/rwv_top_%.lib: $(TOP_FINAL) $(TOP_VIEWS)/rwv_top_%.spef $(PART_VIEWS)/rwv_part_%.lib constraints/rwv_top.func.sdc \
                            flow/views/timing_model.tcl
	mkdir -p $(VIEW_LOGS)
	CELL_LIBERTY=$(CELL_LIBERTY_$*) \
	  LIBERTY="$(MEMORY_LIBERTY)/RM_IHPSG13_2P_512x32_c2_bm_bist_$(MEMORY_CORNER_$*).lib $(PART_VIEWS)/rwv_part_$*.lib" \
	  DATABASE=$(TOP_ECO_RESULTS)/6_final.odb CONSTRAINTS=constraints/rwv_top.func.sdc SPEF=$(TOP_VIEWS)/rwv_top_$*.spef \
	  OUTPUT=$@ $(run_on_layout) -threads $(THREADS) flow/views/timing_model.tcl > $(VIEW_LOGS)/rwv_top_$*.log 2>&1
$(TOP_VIEWS)/rwv_top.%.sdc: constraints/rwv_top.%.sdc
	mkdir -p $(@D)
	cp $< $@

# The clock reports of the routed top come from make check-clocks, which needs both levels' sign-off runs.
# They are copied as they are, whatever their verdict, and one that is missing or older than the top's
# final layout stops the views.
view-clock-reports:
	mkdir -p $(TOP_VIEWS)/clocks
	for run in $(CHECK_RUNS); do \
	  report=$(CHECKS)/clocks/$$run.txt; \
	  if [ ! -s $$report ]; then echo "views: $$report is missing, run make check-clocks"; exit 1; fi; \
	  if [ ! $$report -nt $(TOP_FINAL) ]; then echo "views: $$report is older than $(TOP_FINAL)"; exit 1; fi; \
	  cp $$report $(TOP_VIEWS)/clocks/$$run.txt; \
	done

# Each level's Liberty view at the slow corner against its routed layout at every port with a delay: the
# partition alone, and the top flat with the partition's netlist and parasitics under each copy
VIEW_CHECKS := $(CHECKS)/views
SLOW_LIBERTY := $(CELL_LIBERTY_slow) $(MEMORY_LIBERTY)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(MEMORY_LIBERTY)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
port_timing = LEVEL=$(1) SIDE=$(2) CONSTRAINTS=constraints/$(1).func.sdc NETLIST=$(VIEWS)/$(1)/$(1).v \
  VIEW=$(3) SPEF=$(VIEWS)/$(1)/$(1)_slow.spef PART_NETLIST=$(PART_VIEWS)/rwv_part.v PART_SPEF=$(PART_VIEWS)/rwv_part_slow.spef \
  LIBERTY="$(SLOW_LIBERTY)" OUTPUT=$(4) timeout $(CHECK_TIMEOUT) $(run_on_layout) -threads $(THREADS) \
  flow/views/port_timing.tcl > $(4:.tsv=.log) 2>&1
CHECKED_VIEWS := $(foreach level,rwv_part rwv_top,$(addprefix $(VIEWS)/$(level)/$(level),.v _slow.lib _slow.spef))
check-views: $(CHECKED_VIEWS)
	rm -rf $(VIEW_CHECKS)
	mkdir -p $(VIEW_CHECKS)
	-$(call port_timing,rwv_part,view,$(PART_VIEWS)/rwv_part_slow.lib,$(VIEW_CHECKS)/rwv_part.view.tsv)
	-$(call port_timing,rwv_part,layout,,$(VIEW_CHECKS)/rwv_part.layout.tsv)
	-$(call port_timing,rwv_top,view,$(TOP_VIEWS)/rwv_top_slow.lib,$(VIEW_CHECKS)/rwv_top.view.tsv)
	-$(call port_timing,rwv_top,layout,,$(VIEW_CHECKS)/rwv_top.layout.tsv)
	tclsh flow/views/check_liberty.tcl $(CHECKS)/views.txt \
	  rwv_part $(VIEW_CHECKS)/rwv_part.view.tsv $(VIEW_CHECKS)/rwv_part.layout.tsv \
	  rwv_top $(VIEW_CHECKS)/rwv_top.view.tsv $(VIEW_CHECKS)/rwv_top.layout.tsv

# The check on a partition view with one arc moved (tests/cases), on missing timing and on a line it
# cannot read, where it must fail and name the fault
VIEW_CASES := $(CHECKS)/views_cases
check-views-cases: $(addprefix $(PART_VIEWS)/rwv_part,.v _slow.lib _slow.spef)
	rm -rf $(VIEW_CASES)
	mkdir -p $(VIEW_CASES)
	tclsh tests/cases/liberty_arc_moved.tcl $(PART_VIEWS)/rwv_part_slow.lib $(VIEW_CASES)/rwv_part_slow.lib flush setup_rising 0.5
	-$(call port_timing,rwv_part,view,$(VIEW_CASES)/rwv_part_slow.lib,$(VIEW_CASES)/rwv_part.view.tsv)
	-$(call port_timing,rwv_part,layout,,$(VIEW_CASES)/rwv_part.layout.tsv)
	-tclsh flow/views/check_liberty.tcl $(VIEW_CASES)/moved.txt \
	  rwv_part $(VIEW_CASES)/rwv_part.view.tsv $(VIEW_CASES)/rwv_part.layout.tsv > /dev/null
	$(call expect_fault,setup arc of flush moved by 0.5 ns,$(VIEW_CASES)/moved.txt,"flush setup.*off by 500 ps")
	-tclsh flow/views/check_liberty.tcl $(VIEW_CASES)/missing.txt \
	  rwv_part $(VIEW_CASES)/rwv_part.view.tsv $(VIEW_CASES)/missing.tsv > /dev/null
	$(call expect_fault,layout timing missing,$(VIEW_CASES)/missing.txt,"layout timing .* is missing")
	sed '3s/\t/ /g' $(VIEW_CASES)/rwv_part.layout.tsv > $(VIEW_CASES)/garbled.tsv
	-tclsh flow/views/check_liberty.tcl $(VIEW_CASES)/garbled.txt \
	  rwv_part $(VIEW_CASES)/rwv_part.view.tsv $(VIEW_CASES)/garbled.tsv > /dev/null
	$(call expect_fault,a line it cannot read,$(VIEW_CASES)/garbled.txt,"line 3 not understood")
