# Memory test reports of the planted SRAM faults

MBIST_FAULT_TABLE := tests/faults/mbist_faults.txt
MBIST_FAULT_DIR ?= $(CHECKS)/mbist_faults
MBIST_SOURCES = $(RTL) $(sort $(wildcard tb/models/*.v)) $(SRAM_MODEL) scripts/mbist_report_tb.sv

# Each run compiles a patched copy of the sources in a folder of its own.
MBIST_SIMULATOR = poppy sim --threads 4 --timescale 1ns/1ps $(addprefix -D ,$(RTL_DEFINES)) --top mbist_report_tb
MBIST_FAULTS = python3 -u scripts/mbist_faults.py --table $(1) --work $(2) --level "RTL of GRADE=$(GRADE)" \
	--simulator "$(MBIST_SIMULATOR)" $(MBIST_SOURCES)

.PHONY: check-mbist-faults check-mbist-faults-failing

checks: check-mbist-faults

check-mbist-faults: $(MBIST_FAULT_TABLE) scripts/mbist_faults.py scripts/mbist_report_tb.sv
	@mkdir -p $(MBIST_FAULT_DIR)
	@echo "checks: memory test reports of the planted SRAM faults"
	@$(call MBIST_FAULTS,$(MBIST_FAULT_TABLE),$(MBIST_FAULT_DIR)/runs)

# A table that puts the coupling fault's first miscompare on the aggressor's
# word, and one that names a patch that is not there, must fail.
checks-failing: check-mbist-faults-failing

MBIST_BAD := $(MBIST_FAULT_DIR)/bad

check-mbist-faults-failing: $(MBIST_FAULT_TABLE) scripts/mbist_faults.py scripts/mbist_report_tb.sv
	@mkdir -p $(MBIST_BAD)
	perl -pe 'if (/^mbist_coupling\s/) { s/0x020f4102/0x02104102/; s/\b0x0f\b/0x10/ }' $< > $(MBIST_BAD)/aggressor_word.txt
	@if cmp -s $< $(MBIST_BAD)/aggressor_word.txt; then echo "checks: the coupling row was not altered"; exit 1; fi
	$(call expect_failure,memory test reports,$(call MBIST_FAULTS,$(MBIST_BAD)/aggressor_word.txt,$(MBIST_BAD)/aggressor_runs),$(MBIST_BAD)/aggressor_word.log,FAIL: mbist_coupling .*MBIST 0x020f4102$(comma) table 0x02104102)
	perl -pe 's/^mbist_stuck_one\s/mbist_stuck_none /' $< > $(MBIST_BAD)/missing_patch.txt
	$(call expect_failure,memory test reports,$(call MBIST_FAULTS,$(MBIST_BAD)/missing_patch.txt,$(MBIST_BAD)/missing_runs),$(MBIST_BAD)/missing_patch.log,FAIL: mbist_stuck_none .*is missing)
