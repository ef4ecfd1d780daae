# Proofs on the partition's three surviving mutants and on the top's units that read the ports they
# touch, outside all and ci. make formal fails unless every proof ends PASS, and make formal-case runs
# each proof on a wrong variant and fails unless every one ends FAIL. FORMAL_RTL may name another RTL
# folder, such as that of an earlier release.
FORMAL := $(BUILD)/formal
FORMAL_RTL ?= rtl
FORMAL_TIMEOUT ?= 1200
FORMAL_PART_FILES := rwv_pkg sram_1p256x64 lms_chan rec_log rwv_part

FORMAL_PROOFS := part_line58 part_line563 part_line212 gate_ctl reg_master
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
	if [ -n "$$variant" ] && [ ! -f $(FORMAL_RTL)/$$target.sv ]; then echo "$$variant names no RTL file"; exit 1; fi; \
	case $($*_PROOF) in \
	  part_*) files="rwv_part rec_log lms_chan";; \
	  *) files=$($*_PROOF);; \
	esac; \
	for file in $$files; do \
	  if [ "$$file" = "$$target" ]; then \
	    sed -f $$variant $(FORMAL_RTL)/$$file.sv > $$inputs/$$file.variant; \
	    if cmp -s $(FORMAL_RTL)/$$file.sv $$inputs/$$file.variant; then echo "$$variant changes nothing in $$file.sv"; exit 1; fi; \
	  else \
	    cp $(FORMAL_RTL)/$$file.sv $$inputs/$$file.variant; \
	  fi; \
	  case $($*_PROOF) in \
	    part_*) sed -f formal/mutant_names.sed $$inputs/$$file.variant > $$inputs/$$file.sv;; \
	    *) cp $$inputs/$$file.variant $$inputs/$$file.sv;; \
	  esac; \
	done; \
	case $($*_PROOF) in \
	  part_*) \
	    yosys -q -p "read_verilog -sv -lib formal/log_sram_pins.sv; \
	      read_slang --top rwv_part $(foreach file,$(FORMAL_PART_FILES),$(FORMAL_RTL)/$(file).sv); \
	      tee -q -o $$inputs/registers.list select -list t:\$$*dff*"; \
	    sed -n 's/^rwv_part\/\$$driver\$$//p' $$inputs/registers.list \
	      | grep -v -x -F $(foreach register,$($*_OWN),-e $(register)) \
	      | sed 's/.*/assert (u_original.& == u_mutant.&);/' > $$inputs/registers.svh; \
	    if [ $$(wc -l < $$inputs/registers.svh) -lt 100 ]; then echo "too few registers listed"; exit 1; fi;; \
	esac
	@start=$$(date +%s); \
	(cd formal && FORMAL_RTL=$(abspath $(FORMAL_RTL)) FORMAL_INPUTS=$(abspath $(FORMAL)/$*/inputs) TMPDIR=/tmp \
	  timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(FORMAL)/$*/sby) $($*_PROOF).sby $(if $(filter %_case,$*),case,proof)) \
	  > $(FORMAL)/$*/sby.log 2>&1; \
	result=$$(cut -d' ' -f1 $(FORMAL)/$*/sby/status 2>/dev/null || true); \
	if [ -z "$$result" ]; then result="UNDECIDED (time-out or error)"; fi; \
	if [ "$$result" = UNKNOWN ]; then result="UNDECIDED (UNKNOWN)"; fi; \
	engine=$$(sed -n 's/.*summary: engine_0 (\(.*\)) returned.*/\1/p' $(FORMAL)/$*/sby/logfile.txt 2>/dev/null | head -1); \
	echo "$*: $$result in $$(( $$(date +%s) - start )) s ($${engine:-no engine result})" > $(FORMAL)/$*/result
