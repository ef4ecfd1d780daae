# Release 1.2: the rewrite count, as a functional ECO on release 1.1's final routed top.
# The RTL and bench changes stand as patches in eco/ (rtl.patch, tb.patch), each applied here to a
# copy of its folder.
ECO_RTL = $(call design_files,designs/rwv_top_eco.json)

.SECONDEXPANSION:

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/rtl/applied $(ECO_SOURCES)/tb/applied
$(ECO_SOURCES)/%/applied: $$(wildcard %/*) $$(wildcard eco/%.patch)
	rm -rf $(ECO_SOURCES)/$*
	mkdir -p $(ECO_SOURCES)
	cp -r $* $(ECO_SOURCES)/$*
	if [ -f eco/$*.patch ]; then patch -p1 -s -d $(ECO_SOURCES) < eco/$*.patch; fi
	touch $@

# The patched RTL, synthesized with the base's script and settings
.PHONY: eco-synth
eco-synth: $(ECO)/synth/synth.v
$(ECO)/synth/synth.v: $(ECO_SOURCES)/rtl/applied constraints/rwv_top.func.sdc tools/synth.tcl designs/rwv_top_eco.json
	mkdir -p $(ECO)/synth
	$(call synthesize,rwv_top,$(ECO)/synth,constraints/rwv_top.func.sdc,$(ECO_RTL),-blackbox rwv_part)

# The cones of the new registers (u_rec_merge.rewrite_count) and of the changed ones, from the
# patched netlist
ECO_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(PART_ABSTRACT)/rwv_part_slow.lib
ECO_CHANGED = u_reg_master.core_rdata* u_reg_master.core_resp*
$(ECO)/patch.tsv: $(ECO)/synth/synth.v $(TOP)/synth.v flow/eco/function_patch.py $(PART_ABSTRACT)/rwv_part.lef
	python3 flow/eco/function_patch.py --new $(ECO)/synth/synth.v --old $(TOP)/synth.v \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) $(foreach pattern,$(ECO_CHANGED),--changed '$(pattern)') --output $@.new
	mv $@.new $@

# The stage on 1.1's final routed top (after its clock and load ECO), never a rebuild. Its result goes
# through the flow's final report and GDS as the layout variant function.
ECO_REFERENCE := u_rec_merge.grade_valid$$_DFFE_PP0P_
ECO_STAGE_INPUTS := flow/eco/function_eco.tcl flow/eco/eco_stage.sh flow/eco/eco_repair.tcl \
                    flow/rwv_top/clock_dump.tcl flow/rwv_top/clock_decide.py flow/rwv_top/clock_apply.tcl \
                    flow/scripts/extract.tcl flow/checks/clock_report.tcl flow/checks/load_levels.tcl \
                    constraints/rwv_top.func.sdc constraints/rwv_top.shift.sdc
.PHONY: eco eco-layout
eco: $(ECO_FINAL)
eco-layout: $(ECO_RESULTS)/6_1_fill.odb
$(ECO_RESULTS)/6_1_fill.odb: $(TOP_FINAL) $(ECO)/patch.tsv $(ECO_STAGE_INPUTS)
	rm -rf $(ECO_RESULTS) $(TOP)/logs/ihp-sg13g2/rwv_top/function $(TOP)/reports/ihp-sg13g2/rwv_top/function
	mkdir -p $(ECO_RESULTS)
	START=$(TOP_ECO_RESULTS)/6_final.odb PATCH=$(ECO)/patch.tsv REFERENCE='$(ECO_REFERENCE)' \
	  CHAINS=$(TOP)/reports/ihp-sg13g2/rwv_top/base/scan_chains.txt FOLDER=$(ECO)/layout RESULT=$@ RUN_ON_LAYOUT="$(run_on_layout)" THREADS=$(THREADS) \
	  TOP_LEFS="$(TOP_LEFS)" PART_ABSTRACT=$(PART_ABSTRACT) PART_NETLIST=$(PART_RESULTS)/6_final.v \
	  FILL_CELLS="$(FILL_CELLS)" ESTIMATES_TCL=$(abspath tools/estimates.tcl) bash flow/eco/eco_stage.sh
	cp $(TOP_FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
$(ECO_FINAL): $(ECO_RESULTS)/6_1_fill.odb
	$(call run_flow,flow/rwv_top,$(TOP)) FLOW_VARIANT=function do-6_report do-gds
