# Cell count of the memory test by part

# Each part is synthesized alone with the channel's libraries and rules, from
# this checkout and from release 2.3's commit. The report gives the
# controller whole, and the wrappers, register block and flow control by
# their growth, with the whole netlist's count beside it.
TEST_CELLS_BASE ?= 59d4c5c
TEST_CELLS_DIR ?= $(CHECKS)/test_cells
TEST_CELLS_MAX := 2500
ifeq ($(GRADE),compact)
TEST_CELLS_ERROR_ROW := bpc_sram_128x64
else
TEST_CELLS_ERROR_ROW := bpc_sram_256x64
endif
TEST_CELLS_WRAPPERS := $(sort bpc_sram_256x64 $(TEST_CELLS_ERROR_ROW))
TEST_CELLS_REPORT = python3 scripts/test_cells.py --logs $(2) --error-row $(TEST_CELLS_ERROR_ROW) --srams $(SRAM_COUNT) \
	--max $(1) --netlist $(FLOW_BUILD)/synth/results.txt
TEST_CELLS_PARTS := bpc_mbist:bpc_clock_gate,bpc_mbist bpc_regs:bpc_clock_gate,bpc_sync,bpc_regs \
	bpc_flow_ctrl:bpc_flow_ctrl $(foreach wrapper,$(TEST_CELLS_WRAPPERS),$(wrapper):bpc_clock_gate,$(wrapper))

# Synthesize part $(1) (top:file,file) from the sources in folder $(2) into log $(3).
define part_synth
	cd $(2) && $(GATESYN) $(CURDIR)/tools/part_synth.tcl $(firstword $(subst :, ,$(1))) \
		$(foreach file,$(subst $(comma), ,$(lastword $(subst :, ,$(1)))),rtl/$(file).v) > $(3) 2>&1 \
		|| { tail -n 5 $(3); echo "test cells: synthesis of $(firstword $(subst :, ,$(1))) failed"; exit 1; }

endef

.PHONY: report-test-cells

checks: report-test-cells

report-test-cells: tools/part_synth.tcl scripts/test_cells.py $(FLOW_BUILD)/synth/$(DESIGN).v
	@rm -rf $(TEST_CELLS_DIR) && mkdir -p $(TEST_CELLS_DIR)/base/rtl
	@git rev-parse --verify -q $(TEST_CELLS_BASE)^{commit} > /dev/null \
		|| { echo "test cells: release commit $(TEST_CELLS_BASE) is not in this clone"; exit 1; }
	@for file in bpc_clock_gate bpc_sync $(TEST_CELLS_WRAPPERS) bpc_regs bpc_flow_ctrl; do \
		git show $(TEST_CELLS_BASE):rtl/$$file.v > $(TEST_CELLS_DIR)/base/rtl/$$file.v || exit 1; done
	@echo "test cells: parts of this checkout and of $(TEST_CELLS_BASE), synthesized alone"
	$(foreach part,$(TEST_CELLS_PARTS),$(call part_synth,$(part),$(CURDIR),$(CURDIR)/$(TEST_CELLS_DIR)/$(firstword $(subst :, ,$(part))).log))
	$(foreach part,$(filter-out bpc_mbist:%,$(TEST_CELLS_PARTS)),$(call part_synth,$(part),$(TEST_CELLS_DIR)/base,$(CURDIR)/$(TEST_CELLS_DIR)/base/$(firstword $(subst :, ,$(part))).log))
	set -o pipefail; $(call TEST_CELLS_REPORT,$(TEST_CELLS_MAX),$(TEST_CELLS_DIR)) | tee $(TEST_CELLS_DIR)/report.txt

# A bar below the count, and a part whose log is missing, must fail.
.PHONY: report-test-cells-failing

checks-failing: report-test-cells-failing

report-test-cells-failing: report-test-cells
	@mkdir -p $(TEST_CELLS_DIR)/bad
	$(call expect_failure,test cells,$(call TEST_CELLS_REPORT,1000,$(TEST_CELLS_DIR)),$(TEST_CELLS_DIR)/bad/low_bar.log,FAIL: [0-9]* cells added by the parts$(comma) at most 1000)
	cp -r $(TEST_CELLS_DIR)/base $(TEST_CELLS_DIR)/bad/ && cp $(TEST_CELLS_DIR)/*.log $(TEST_CELLS_DIR)/bad/ && rm $(TEST_CELLS_DIR)/bad/bpc_mbist.log
	$(call expect_failure,test cells,$(call TEST_CELLS_REPORT,$(TEST_CELLS_MAX),$(TEST_CELLS_DIR)/bad),$(TEST_CELLS_DIR)/bad/no_controller.log,FAIL: .*bpc_mbist.log is missing)
