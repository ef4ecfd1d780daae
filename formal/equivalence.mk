# The partition's RTL against that of release 1.0 at its ports, cycle for cycle, outside CI: yosys builds
# a miter with the log SRAM's pins cut out, and ABC's dprove must find the two equivalent. The case
# skips one stage of the shared flush and must be found not equivalent.
RELEASE_1_0 := 9ca7dd6
PART_EQUIVALENCE := $(BUILD)/part-equivalence
PART_FILES := rwv_pkg.sv sram_1p256x64.sv lms_chan.sv rec_log.sv rwv_part.sv

# $(call rtl_miter,REVISED,OUTPUT)
rtl_miter = mkdir -p $(2) && REFERENCE=$(PART_EQUIVALENCE)/reference REVISED=$(1) OUTPUT=$(2) \
  yosys -q -l $(2)/miter.log -c formal/part_equivalence.tcl > /dev/null && \
  yosys-abc -c "read_aiger $(2)/miter.aig; strash; dprove -v" > $(2)/dprove.log 2>&1

.PHONY: equivalence-part equivalence-part-reference equivalence-part-case
equivalence-part-reference:
	rm -rf $(PART_EQUIVALENCE)
	mkdir -p $(PART_EQUIVALENCE)/reference
	for file in $(PART_FILES); do git show $(RELEASE_1_0):rtl/$$file > $(PART_EQUIVALENCE)/reference/$$file || exit 1; done

equivalence-part: equivalence-part-reference
	$(call rtl_miter,rtl,$(PART_EQUIVALENCE)/revised)
	tail -1 $(PART_EQUIVALENCE)/revised/dprove.log
	grep -q '^Networks are equivalent' $(PART_EQUIVALENCE)/revised/dprove.log

equivalence-part-case: equivalence-part-reference
	mkdir -p $(PART_EQUIVALENCE)/case/rtl
	cp $(addprefix rtl/,$(PART_FILES)) $(PART_EQUIVALENCE)/case/rtl
	sed -i -f tests/cases/rwv_part.flush_stage_skipped.sed $(PART_EQUIVALENCE)/case/rtl/rwv_part.sv
	! cmp -s rtl/rwv_part.sv $(PART_EQUIVALENCE)/case/rtl/rwv_part.sv
	$(call rtl_miter,$(PART_EQUIVALENCE)/case/rtl,$(PART_EQUIVALENCE)/case)
	tail -1 $(PART_EQUIVALENCE)/case/dprove.log
	grep -q '^Networks are not equivalent' $(PART_EQUIVALENCE)/case/dprove.log
	@echo "case flush stage skipped: found not equivalent, as it must be"
