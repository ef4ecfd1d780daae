# Proofs on the partition's three surviving mutants and on the top's units that read the ports they
# touch, outside all and ci, with the query of the top's netlist that finds those units, and the
# proofs of the rewrite count. make formal fails unless every proof ends PASS, and make formal-case
# runs each proof on a wrong variant and fails unless every one ends FAIL. FORMAL_RTL may name another
# RTL folder, such as that of an earlier release, and FORMAL_NETLIST another netlist of the top.
FORMAL := $(BUILD)/formal
FORMAL_RTL ?= rtl
FORMAL_NETLIST ?= $(TOP)/synth.v
FORMAL_TIMEOUT ?= 1200
FORMAL_PART_FILES := rwv_pkg sram_1p256x64 lms_chan rec_log rwv_part

FORMAL_PROOFS := part_line58 part_line563 part_line212 gate_ctl reg_master connectivity rewrite_count \
                 reg_master_count
FORMAL_CASES := $(addsuffix _case,$(FORMAL_PROOFS))

# Each run names its proof, the sed script that makes its variant, and for a partition miter the
# registers that the miter gives properties of their own rather than plain agreement
part_line58_PROOF := part_line58
part_line58_VARIANT := tests/cases/rec_log.line58_mutant.sed
part_line58_OWN := u_log.chan_take u_log.mem_wdata
part_line58_case_PROOF := part_line58
part_line58_case_VARIANT := tests/cases/rec_log.line58_channel6_mutant.sed
part_line58_case_OWN := $(part_line58_OWN)

part_line563_PROOF := part_line563
part_line563_VARIANT := tests/cases/lms_chan.line563_mutant.sed
part_line563_OWN := u_log.idle
part_line563_case_PROOF := part_line563
part_line563_case_VARIANT := tests/cases/lms_chan.unverified_busy_mutant.sed
part_line563_case_OWN := $(part_line563_OWN)

part_line212_PROOF := part_line212
part_line212_VARIANT := tests/cases/rec_log.line212_mutant.sed
part_line212_OWN := u_log.reg_rdata
part_line212_case_PROOF := part_line212
part_line212_case_VARIANT := tests/cases/rec_log.fetch_condition_mutant.sed
part_line212_case_OWN := $(part_line212_OWN)

gate_ctl_PROOF := gate_ctl
gate_ctl_VARIANT :=
gate_ctl_case_PROOF := gate_ctl
gate_ctl_case_VARIANT := tests/cases/gate_ctl.one_quiet_edge.sed

reg_master_PROOF := reg_master
reg_master_VARIANT :=
reg_master_case_PROOF := reg_master
reg_master_case_VARIANT := tests/cases/reg_master.data_without_ack.sed

rewrite_count_PROOF := rewrite_count
rewrite_count_VARIANT :=
rewrite_count_case_PROOF := rewrite_count
rewrite_count_case_VARIANT := tests/cases/rec_merge.count_saturates.sed

reg_master_count_PROOF := reg_master_count
reg_master_count_VARIANT :=
reg_master_count_case_PROOF := reg_master_count
reg_master_count_case_VARIANT := tests/cases/reg_master.count_bit12_dropped.sed

# The netlist query names the netlist and, for a case, the script that makes a wrong copy of it
FORMAL_QUERIES := connectivity connectivity_case
connectivity_NETLIST := $(FORMAL_NETLIST)
connectivity_VARIANT :=
connectivity_case_NETLIST := $(FORMAL_NETLIST)
connectivity_case_VARIANT := tests/cases/rwv_top.partition_pins_elsewhere.py

# Each run's RTL folder
formal_rtl = $(or $($(1)_RTL),$(FORMAL_RTL))

.PHONY: formal formal-case
formal: $(addprefix formal-run-,$(FORMAL_PROOFS))
	@status=0; \
	for run in $(FORMAL_PROOFS); do \
	  cat $(FORMAL)/$$run/result; \
	  grep -q '^[a-z_0-9]*: PASS ' $(FORMAL)/$$run/result || status=1; \
	done; \
	if [ $$status != 0 ]; then echo "formal: not every proof passed"; fi; \
	exit $$status

formal-case: $(addprefix formal-run-,$(FORMAL_CASES))
	@status=0; \
	for run in $(FORMAL_CASES); do \
	  cat $(FORMAL)/$$run/result; \
	  grep -q '^[a-z_0-9]*: FAIL ' $(FORMAL)/$$run/result || status=1; \
	done; \
	if [ $$status != 0 ]; then echo "formal-case: a wrong variant was not caught"; fi; \
	exit $$status

# A run's inputs: for a partition miter the mutant copy of the partition, with its modules renamed,
# and the agreement of every other register, listed from the elaborated original; for the gate
# control and the register access their RTL, or the wrong variant of it
formal-run-%:
	@rm -rf $(FORMAL)/$*
	@mkdir -p $(FORMAL)/$*/inputs
	@set -e; \
	inputs=$(FORMAL)/$*/inputs; \
	variant=$($*_VARIANT); \
	target=$$(basename "$$variant" | cut -d. -f1); \
	if [ -n "$$variant" ] && [ ! -f $(call formal_rtl,$*)/$$target.sv ]; then echo "$$variant names no RTL file"; exit 1; fi; \
	case $($*_PROOF) in \
	  part_*) files="rwv_part rec_log lms_chan";; \
	  rewrite_count) files=rec_merge;; \
	  reg_master_count) files=reg_master;; \
	  *) files=$($*_PROOF);; \
	esac; \
	for file in $$files; do \
	  if [ "$$file" = "$$target" ]; then \
	    sed -f $$variant $(call formal_rtl,$*)/$$file.sv > $$inputs/$$file.variant; \
	    if cmp -s $(call formal_rtl,$*)/$$file.sv $$inputs/$$file.variant; then echo "$$variant changes nothing in $$file.sv"; exit 1; fi; \
	  else \
	    cp $(call formal_rtl,$*)/$$file.sv $$inputs/$$file.variant; \
	  fi; \
	  case $($*_PROOF) in \
	    part_*) sed -f formal/mutant_names.sed $$inputs/$$file.variant > $$inputs/$$file.sv;; \
	    *) cp $$inputs/$$file.variant $$inputs/$$file.sv;; \
	  esac; \
	done; \
	case $($*_PROOF) in \
	  part_*) \
	    yosys -q -p "read_verilog -sv -lib formal/log_sram_pins.sv; \
	      read_slang --top rwv_part $(foreach file,$(FORMAL_PART_FILES),$(call formal_rtl,$*)/$(file).sv); \
	      tee -q -o $$inputs/registers.list select -list t:\$$*dff*"; \
	    sed -n 's/^rwv_part\/\$$driver\$$//p' $$inputs/registers.list \
	      | grep -v -x -F $(foreach register,$($*_OWN),-e $(register)) \
	      | sed 's/.*/assert (u_original.& == u_mutant.&);/' > $$inputs/registers.svh; \
	    if [ $$(wc -l < $$inputs/registers.svh) -lt 100 ]; then echo "too few registers listed"; exit 1; fi;; \
	esac
	@start=$$(date +%s); \
	(cd formal && FORMAL_RTL=$(abspath $(call formal_rtl,$*)) FORMAL_INPUTS=$(abspath $(FORMAL)/$*/inputs) TMPDIR=/tmp \
	  timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(FORMAL)/$*/sby) $($*_PROOF).sby $(if $(filter %_case,$*),case,proof)) \
	  > $(FORMAL)/$*/sby.log 2>&1; \
	result=$$(cut -d' ' -f1 $(FORMAL)/$*/sby/status 2>/dev/null || true); \
	if [ -z "$$result" ]; then result="UNDECIDED (time-out or error)"; fi; \
	if [ "$$result" = UNKNOWN ]; then result="UNDECIDED (UNKNOWN)"; fi; \
	engine=$$(sed -n 's/.*summary: engine_0 (\(.*\)) returned.*/\1/p' $(FORMAL)/$*/sby/logfile.txt 2>/dev/null | head -1); \
	echo "$*: $$result in $$(( $$(date +%s) - start )) s ($${engine:-no engine result})" > $(FORMAL)/$*/result

# The partitions' idle and read data in the top's netlist, through gates up to the first registers.
# The kit's cells are read with their functions, to tell registers from gates, and the macros, the
# clock gate cells and the partition are black boxes.
FORMAL_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FORMAL_MEMORIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

$(addprefix formal-run-,$(FORMAL_QUERIES)): formal-run-%:
	@rm -rf $(FORMAL)/$*
	@mkdir -p $(FORMAL)/$*/inputs
	@set -e; \
	if [ ! -f $($*_NETLIST) ]; then echo "$($*_NETLIST) is missing: make synth-top first"; exit 1; fi; \
	if [ -n "$($*_VARIANT)" ]; then \
	  python3 $($*_VARIANT) $($*_NETLIST) $(FORMAL)/$*/inputs/synth.v > $(FORMAL)/$*/inputs/variant.log; \
	else \
	  ln -s $(abspath $($*_NETLIST)) $(FORMAL)/$*/inputs/synth.v; \
	fi
	@start=$$(date +%s); \
	CELLS=$(FORMAL_CELLS) MEMORIES="$(FORMAL_MEMORIES)" PART_RTL=$(abspath $(FORMAL_RTL)) \
	  NETLIST=$(abspath $(FORMAL)/$*/inputs/synth.v) OUTPUT=$(abspath $(FORMAL)/$*) \
	  timeout $(FORMAL_TIMEOUT) yosys -q -l $(FORMAL)/$*/yosys.log -c formal/connectivity.tcl > /dev/null 2>&1 || true; \
	summary=$$(tail -1 $(FORMAL)/$*/report.txt 2>/dev/null || true); \
	result=$${summary%%:*}; \
	case "$$result" in \
	  PASS|FAIL) summary="$${summary#*: }";; \
	  *) result="UNDECIDED (time-out or error)"; summary="no summary";; \
	esac; \
	echo "$*: $$result in $$(( $$(date +%s) - start )) s (query of $($*_NETLIST), $$summary)" > $(FORMAL)/$*/result
