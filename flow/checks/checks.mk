# The project's own checks on the routed levels, for the targets that the sign-off command does not
# measure. Each writes a short report under build/checks and fails unless its report ends in PASS.
# Run them with make -k, so that one that fails does not keep the others from running.
CHECKS := $(BUILD)/checks
CHECK_TIMEOUT ?= 3600

# Sign-off runs of both levels, whose final netlists, parasitics and reports the checks read. Runs of
# an older layout are refused (CHECK_CURRENT), unless other netlists are given with CHECK_CURRENT=true.
PART_SIGNOFF ?= $(BUILD)/signoff/rwv_part
TOP_SIGNOFF ?= $(BUILD)/signoff/rwv_top
signoff_spef = $(firstword $(wildcard $(1)/parasitics/$(2)*.spef))
CHECK_PART_NETLIST ?= $(PART_SIGNOFF)/layout/final.v
CHECK_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
CHECK_PART_SPEF_slow ?= $(call signoff_spef,$(PART_SIGNOFF),slow)
CHECK_PART_SPEF_fast ?= $(call signoff_spef,$(PART_SIGNOFF),fast)
CHECK_TOP_SPEF_slow ?= $(call signoff_spef,$(TOP_SIGNOFF),slow)
CHECK_TOP_SPEF_fast ?= $(call signoff_spef,$(TOP_SIGNOFF),fast)
CHECK_CURRENT ?= python3 flow/checks/layout_current.py --signoff $(PART_SIGNOFF) --signoff $(TOP_SIGNOFF) --report
CHECK_SDC_func ?= constraints/rwv_top.func.sdc
CHECK_SDC_shift ?= constraints/rwv_top.shift.sdc

# The flow's routed results
CHECK_PART_ROUTED ?= $(PART_RESULTS)/6_final.v
CHECK_TOP_ROUTED ?= $(TOP_ECO_RESULTS)/6_final.v
CHECK_PART_GDS ?= $(PART_RESULTS)/6_final.gds
CHECK_TOP_GDS ?= $(TOP_ECO_RESULTS)/6_final.gds
CHECK_PART_CHAINS ?= $(PART)/reports/ihp-sg13g2/rwv_part/base/scan_chains.txt
CHECK_TOP_CHAINS ?= $(TOP)/reports/ihp-sg13g2/rwv_top/base/scan_chains.txt

# Kit models, read where they lie
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MEMORIES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MEMORY_MODELS = $(KIT_MEMORIES)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(KIT_MEMORIES)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(KIT_MEMORIES)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_MEMORIES)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TYPICAL_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Each mode at each corner
CHECK_RUNS := func.slow func.fast shift.slow shift.fast
run_mode = $(basename $(1))
run_corner = $(subst .,,$(suffix $(1)))
on_levels = MODE=$(call run_mode,$(1)) CORNER=$(call run_corner,$(1)) SDC=$(CHECK_SDC_$(call run_mode,$(1))) \
  TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF_$(call run_corner,$(1))) \
  PART_NETLIST=$(CHECK_PART_NETLIST) PART_SPEF=$(CHECK_PART_SPEF_$(call run_corner,$(1)))
summarize = python3 flow/checks/summary.py --title $(1) --report $(2) $(3)

.PHONY: checks check-clocks check-clock-margin check-flat-timing check-topmetal2 check-ir-split check-four-state \
        check-scan-shift check-scan-shift-part check-scan-shift-top check-cases FORCE
checks: check-clocks check-clock-margin check-flat-timing check-topmetal2 check-ir-split check-four-state check-scan-shift
FORCE:

# A run that stops early leaves a report without PASS, which its summary fails
$(CHECKS)/clocks/%.txt: FORCE
	mkdir -p $(@D)
	rm -f $@
	-$(CHECK_CURRENT) $@ && $(call on_levels,$*) REPORT=$@ timeout $(CHECK_TIMEOUT) $(run_on_layout) \
	  flow/checks/clock_report.tcl > $(@:.txt=.log) 2>&1
check-clocks: $(CHECK_RUNS:%=$(CHECKS)/clocks/%.txt)
	$(call summarize,"Clock report of the routed top",$(CHECKS)/clocks.txt,$^)

# Every region 30 ps inside the window at both ends, from the functional report at the slow corner
check-clock-margin: $(CHECKS)/clocks/func.slow.txt
	python3 flow/checks/clock_margin.py $< $(CHECKS)/clock_margin.txt

$(CHECKS)/flat/%.txt: FORCE
	mkdir -p $(@D)
	rm -f $@
	-$(CHECK_CURRENT) $@ && $(call on_levels,$*) REPORT=$@ timeout $(CHECK_TIMEOUT) $(run_on_layout) \
	  flow/checks/flat_timing.tcl > $(@:.txt=.log) 2>&1
check-flat-timing: $(CHECK_RUNS:%=$(CHECKS)/flat/%.txt)
	$(call summarize,"Flat timing across the hierarchy",$(CHECKS)/flat_timing.txt,$^)

# TopMetal2 of each level, the partition's own shapes joined into the top's
check-topmetal2:
	mkdir -p $(CHECKS)/topmetal2
	rm -f $(CHECKS)/topmetal2/*.txt
	-$(PYTHON_EXE) flow/checks/topmetal2_spacing.py --gds $(CHECK_PART_GDS) --report $(CHECKS)/topmetal2/rwv_part.txt
	-$(PYTHON_EXE) flow/checks/topmetal2_spacing.py --gds $(CHECK_TOP_GDS) --macro $(CHECK_PART_GDS) \
	  --report $(CHECKS)/topmetal2/rwv_top.txt
	$(call summarize,"TopMetal2 spacing of wide lines",$(CHECKS)/topmetal2.txt,$(CHECKS)/topmetal2/rwv_part.txt \
	  $(CHECKS)/topmetal2/rwv_top.txt)

check-ir-split:
	mkdir -p $(CHECKS)
	python3 flow/checks/ir_split.py --part $(PART_SIGNOFF)/report.json --top $(TOP_SIGNOFF)/report.json \
	  --report $(CHECKS)/ir_split.txt

# Four-state run of the RTL from power-up
FOUR_STATE_SOURCES = $(TOP_RTL) flow/checks/four_state_tb.sv
FOUR_STATE_MODELS = $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v $(MEMORY_MODELS)
check-four-state:
	mkdir -p $(CHECKS)
	-$(call four_state_sim,four_state_tb,$(FOUR_STATE_SOURCES),$(FOUR_STATE_MODELS)) > $(CHECKS)/four_state.log 2>&1
	python3 flow/checks/sim_report.py --title "Four-state run of the RTL from power-up" --log $(CHECKS)/four_state.log \
	  --pass "FOUR-STATE PASS" --report $(CHECKS)/four_state.txt

# Scan shift on the routed netlists, with cell models made from the kit's Liberty at run time
$(CHECKS)/scan/cells.v: $(TYPICAL_CELLS)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/cells.log 2>&1
SCAN_CELLS = $(CHECKS)/scan/cells.v flow/checks/clock_gate_cell.v
check-scan-shift: check-scan-shift-part check-scan-shift-top
	$(call summarize,"Scan shift through every chain",$(CHECKS)/scan_shift.txt,$(CHECKS)/scan/rwv_part.txt \
	  $(CHECKS)/scan/rwv_top.txt)

check-scan-shift-part: $(CHECKS)/scan/cells.v
	mkdir -p $(CHECKS)/scan/rwv_part
	-python3 flow/checks/scan_bench.py --netlist $(CHECK_PART_ROUTED) --top rwv_part --chains $(CHECK_PART_CHAINS) \
	  --clock clk --high scan_mode --high scan_en --high rst_n --bench $(CHECKS)/scan/rwv_part/bench.v \
	  > $(CHECKS)/scan/rwv_part.log 2>&1 && \
	  iverilog -g2012 -s scan_shift_tb -o $(CHECKS)/scan/rwv_part/sim $(CHECKS)/scan/rwv_part/bench.v \
	    $(CHECK_PART_ROUTED) $(SCAN_CELLS) $(MEMORY_MODELS) >> $(CHECKS)/scan/rwv_part.log 2>&1 && \
	  timeout $(CHECK_TIMEOUT) vvp -n $(CHECKS)/scan/rwv_part/sim >> $(CHECKS)/scan/rwv_part.log 2>&1
	python3 flow/checks/sim_report.py --title "Scan shift of rwv_part" --log $(CHECKS)/scan/rwv_part.log \
	  --pass "SCAN PASS" --report $(CHECKS)/scan/rwv_part.txt

check-scan-shift-top: $(CHECKS)/scan/cells.v
	mkdir -p $(CHECKS)/scan/rwv_top
	-python3 flow/checks/scan_bench.py --netlist $(CHECK_TOP_ROUTED) --top rwv_top --chains $(CHECK_TOP_CHAINS) \
	  --block-chains $(CHECK_PART_CHAINS) --copies 4 --clock clk_core --clock clk_ring \
	  --high scan_mode --high scan_en --high rst_core_n --high rst_ring_n --bench $(CHECKS)/scan/rwv_top/bench.v \
	  > $(CHECKS)/scan/rwv_top.log 2>&1 && \
	  iverilog -g2012 -s scan_shift_tb -o $(CHECKS)/scan/rwv_top/sim $(CHECKS)/scan/rwv_top/bench.v \
	    $(CHECK_TOP_ROUTED) $(CHECK_PART_ROUTED) $(SCAN_CELLS) $(MEMORY_MODELS) >> $(CHECKS)/scan/rwv_top.log 2>&1 && \
	  timeout $(CHECK_TIMEOUT) vvp -n $(CHECKS)/scan/rwv_top/sim >> $(CHECKS)/scan/rwv_top.log 2>&1
	python3 flow/checks/sim_report.py --title "Scan shift of rwv_top" --log $(CHECKS)/scan/rwv_top.log \
	  --pass "SCAN PASS" --report $(CHECKS)/scan/rwv_top.txt

# Each check on a deliberately bad input from tests/cases, where it must fail and name the fault.
# The clock and timing cases run on the same routed levels as the checks themselves.
CASES := $(CHECKS)/cases
expect_fault = if ! grep -q '^FAIL$$' $(2) || ! grep -q -- $(3) $(2); then \
  echo "case $(1): the check did not fail with '$(3)'"; exit 1; else echo "case $(1): failed as it must"; fi
case_run = $(MAKE) --no-print-directory -s CHECKS=$(CASES)/$(1) $(2) $(3) > $(CASES)/$(1).log 2>&1 || true
check-cases: $(CHECKS)/scan/cells.v
	rm -rf $(CASES)
	mkdir -p $(CASES)
	$(call case_run,false_path,CHECK_SDC_func=tests/cases/rwv_top.gate_enable_false_path.sdc,$(CASES)/false_path/clocks/func.slow.txt)
	$(call expect_fault,gate enable false path,$(CASES)/false_path/clocks/func.slow.txt,"GATE setup: not timed")
	$(call case_run,multicycle,CHECK_SDC_func=tests/cases/rwv_top.gate_enable_multicycle.sdc,$(CASES)/multicycle/clocks/func.slow.txt)
	$(call expect_fault,gate enable multicycle,$(CASES)/multicycle/clocks/func.slow.txt,"multicycle exception")
	$(call case_run,derates,CHECK_SDC_func=tests/cases/rwv_top.no_derates.sdc,$(CASES)/derates/clocks/func.slow.txt)
	$(call expect_fault,no derates,$(CASES)/derates/clocks/func.slow.txt,"do not carry the 5% derates")
	$(call case_run,slew,CHECK_SDC_func=tests/cases/rwv_top.clock_slew_limit.sdc,$(CASES)/slew/clocks/func.fast.txt)
	$(call expect_fault,clock slew limit,$(CASES)/slew/clocks/func.fast.txt,"over their slew limit")
	$(call case_run,uncertainty,CHECK_SDC_func=tests/cases/rwv_top.setup_uncertainty_over_period.sdc,$(CASES)/uncertainty/flat/func.slow.txt)
	$(call expect_fault,setup uncertainty over the period,$(CASES)/uncertainty/flat/func.slow.txt,"setup: worst slack")
	$(call case_run,no_parasitics,CHECK_PART_SPEF_slow=$(CASES)/missing.spef,$(CASES)/no_parasitics/flat/func.slow.txt)
	$(call expect_fault,partition without parasitics,$(CASES)/no_parasitics/flat/func.slow.txt,"PART_SPEF is missing")
	$(PYTHON_EXE) tests/cases/topmetal2_close_wide_lines.py $(CASES)/topmetal2.gds
	-$(PYTHON_EXE) flow/checks/topmetal2_spacing.py --gds $(CASES)/topmetal2.gds --report $(CASES)/topmetal2.txt > /dev/null
	$(call expect_fault,close wide TopMetal2 lines,$(CASES)/topmetal2.txt,"^violations 3$$")
	-python3 flow/checks/ir_split.py --part tests/cases/ir_split.part_without_figure.json \
	  --top tests/cases/ir_split.top_over.json --report $(CASES)/ir_split.txt > /dev/null
	$(call expect_fault,IR drop over the top's share,$(CASES)/ir_split.txt,"rwv_top: drop 1.200% over its share")
	$(call expect_fault,IR drop figure missing,$(CASES)/ir_split.txt,"rwv_part: the sign-off run")
	$(call case_run,no_reset,FOUR_STATE_SOURCES="$(FOUR_STATE_SOURCES) +no_reset",check-four-state)
	$(call expect_fault,no reset from power-up,$(CASES)/no_reset/four_state.txt,"unknown at")
	python3 tests/cases/scan_chain_cut.py $(CHECK_PART_ROUTED) $(CASES)/part_cut.v
	$(call case_run,scan_cut,CHECK_PART_ROUTED=$(CASES)/part_cut.v,check-scan-shift-part)
	$(call expect_fault,a cut scan chain,$(CASES)/scan_cut/scan/rwv_part.txt,"1 of 8 chains failed")
