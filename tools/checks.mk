# Own checks, picture and hand-off views

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
DESIGN ?= bpc_channel
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL ?= $(filter-out %_model.v,$(sort $(wildcard rtl/*.v)))
export FLOW_HOME FLOW_BUILD

CHECKS ?= build/checks
VIEWS_COMMITTED ?= views
VIEW_NAME ?= $(DESIGN)
SRAM_MODEL := $(foreach master,$(SRAM_MASTERS),rtl/$(master)_model.v)
SETTINGS := flow/settings.tcl

# Stage outputs of the flow
SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(DESIGN).v
PLACED_DEF := $(FLOW_BUILD)/place/$(DESIGN).def
PLACED_CHAIN_FILE := $(FLOW_BUILD)/place/scan_chains.txt
BASE_DEF := $(FLOW_BUILD)/final/$(DESIGN).def
FINAL_SDC := constraints/func.sdc

# The final layout is the routed base, or the ECO stage's result when a
# patch is given, whose folder holds its DEF, netlist, parasitics, GDS and
# chain description. INFO.REV reads the register map's revision.
ifneq ($(ECO_PATCH),)
FINAL_LAYOUT ?= $(ECO_BUILD)
FINAL_SPEF := $(FINAL_LAYOUT)/$(DESIGN).spef
CHAIN_FILE := $(FINAL_LAYOUT)/scan_chains.txt
else
FINAL_LAYOUT ?= $(FLOW_BUILD)/final
FINAL_SPEF := $(FINAL_LAYOUT)/$(DESIGN).slow.spef
CHAIN_FILE := $(PLACED_CHAIN_FILE)
endif
FINAL_DEF := $(FINAL_LAYOUT)/$(DESIGN).def
FINAL_NETLIST := $(FINAL_LAYOUT)/$(DESIGN).v
FINAL_GDS := $(FINAL_LAYOUT)/$(DESIGN).gds
FINAL_RTL ?= $(RTL)
FINAL_REVISION ?= 2

$(FLOW_BUILD)/final/$(DESIGN).v $(FLOW_BUILD)/final/$(DESIGN).slow.spef: $(FLOW_BUILD)/final/$(DESIGN).def
	@test -f $@ || { echo "checks: $@ is missing"; exit 1; }
SPARE_PLAN ?= flow/spare_plan.txt

# Tools, each pinned to 4 threads
SIMULATE := poppy sim --threads 4
LAYOUT_TOOL := laypnr -threads 4 -no_splash -exit
PICTURE_TOOL := QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit

# Views of the kit read by the checks. The SRAMs have a typical view only,
# which stands in at every corner.
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,\
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))))) \
	$(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
	$(SRAM_LIBS)

# Limits and layout rules from the specification
SLVT_MAX_PCT ?= 28
CHAIN_CLOCKS := clk clk clk clk clk clk clk rclk
PIN_SIDES := cov_* west dose_* east * south
SIGNAL_LAYERS := M1 M2 M3 M4 M5 M6 M7
PORT_PATTERNS := cov_* dose_* reg_*

# The placed design carries port and repair buffers that the floorplan did
# not count, so its utilization may sit a few points off the target.
UTIL_TOLERANCE_PCT := 3

CHECK_ENV := LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SLOW_LIBS)"

.PHONY: check-abstract checks checks-failing check-scan check-reset-x check-reset-assertion check-utilization check-clocks check-floorplan check-scan-final check-spares check-spares-failing check-views check-views-failing picture views views-commit

checks: check-floorplan check-scan-final check-spares check-reset-assertion check-scan check-reset-x check-utilization check-clocks check-views $(GRADE_CHECKS)

checks-failing: $(GRADE_CHECKS_FAILING)

# cell models for gate-level simulation
$(CHECKS)/cells/cells.v: scripts/cell_models.py
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# scan shift through every chain of the final netlist
$(CHECKS)/scan/chains.hex: $(CHAIN_FILE) scripts/scan_chains.py
	python3 scripts/scan_chains.py $(CHAIN_FILE) $@

SCAN_SIM = $(SIMULATE) $(CHECKS)/cells/cells.v $(1) $(SRAM_MODEL) scripts/scan_shift_tb.sv \
	--top scan_shift_tb -nospecify +chains=$(CHECKS)/scan/chains.hex

check-scan: $(CHECKS)/cells/cells.v $(CHECKS)/scan/chains.hex $(FINAL_NETLIST)
	@echo "checks: scan shift on $(FINAL_NETLIST)"
	@$(call SCAN_SIM,$(FINAL_NETLIST)) > $(CHECKS)/scan/shift.log 2>&1; \
	status=$$?; grep "^scan shift" $(CHECKS)/scan/shift.log; \
	test $$status -eq 0 && grep -q "^scan shift: all 8 chains passed" $(CHECKS)/scan/shift.log

# four-state run from an unknown start, RTL and final netlist
RESET_X_SIM = $(SIMULATE) $(CHECKS)/cells/cells.v $(1) $(SRAM_MODEL) scripts/reset_x_tb.sv \
	--top reset_x_tb -nospecify

check-reset-x: $(CHECKS)/cells/cells.v $(FINAL_RTL) $(FINAL_NETLIST)
	@mkdir -p $(CHECKS)/reset_x
	@for kind in rtl netlist; do \
	  if [ $$kind = rtl ]; then sources="$(FINAL_RTL)"; else sources="$(FINAL_NETLIST)"; fi; \
	  echo "checks: four-state reset run of the $$kind"; \
	  $(call RESET_X_SIM,$$sources) +revision=$(FINAL_REVISION) > $(CHECKS)/reset_x/$$kind.log 2>&1; \
	  status=$$?; grep "^reset x" $(CHECKS)/reset_x/$$kind.log; \
	  test $$status -eq 0 && grep -q "^reset x: no unknown control output" $(CHECKS)/reset_x/$$kind.log \
	    && grep -q "^reset x: known dose data on all" $(CHECKS)/reset_x/$$kind.log \
	    && grep -q "^reset x: INFO .*, REV $(FINAL_REVISION) as expected" $(CHECKS)/reset_x/$$kind.log \
	    && { [ $(FINAL_REVISION) -eq 0 ] || grep -q "^reset x: BLANK 0x0\+ after reset as expected" $(CHECKS)/reset_x/$$kind.log; } \
	    && { [ $(FINAL_REVISION) -lt 2 ] || grep -q "^reset x: MBIST 0x0\+ after reset as expected" $(CHECKS)/reset_x/$$kind.log; } || exit 1; \
	done

# asynchronous reset assertion in the synthesized netlist
RESET_ASSERTION = python3 scripts/reset_assertion.py $(1) $(SLOW_LIBS)

check-reset-assertion: $(SYNTH_NETLIST) scripts/reset_assertion.py
	@mkdir -p $(CHECKS)/reset_assertion
	@$(call RESET_ASSERTION,$(SYNTH_NETLIST)) > $(CHECKS)/reset_assertion/log.txt 2>&1; \
	status=$$?; sed -n '/^reset assertion: endpoints by kind/,$$p' $(CHECKS)/reset_assertion/log.txt; exit $$status

# utilization and SLVT share of the final layout
UTILIZATION = $(CHECK_ENV) DEF_FILE=$(1) SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(LAYOUT_TOOL) scripts/utilization.tcl

check-utilization: $(FINAL_DEF)
	@mkdir -p $(CHECKS)/utilization
	@$(call UTILIZATION,$(FINAL_DEF)) > $(CHECKS)/utilization/log.txt 2>&1; \
	status=$$?; grep "^utilization" $(CHECKS)/utilization/log.txt; exit $$status

# clock skew and insertion delay of the routed layout with parasitics
CLOCKS = $(CHECK_ENV) DEF_FILE=$(FINAL_DEF) SDC_FILE=$(FINAL_SDC) SPEF_FILE=$(1) REPORT_DIR=$(2) \
	PORT_PATTERNS="$(PORT_PATTERNS)" $(LAYOUT_TOOL) scripts/clock_report.tcl

check-clocks: $(FINAL_DEF) $(FINAL_SPEF)
	@mkdir -p $(CHECKS)/clocks
	@$(call CLOCKS,$(FINAL_SPEF),$(CHECKS)/clocks) > $(CHECKS)/clocks/log.txt 2>&1; \
	status=$$?; grep "^clock report" $(CHECKS)/clocks/log.txt; exit $$status

# floorplan and scan targets of the placed layout
FLOORPLAN = SETTINGS_FILE=$(SETTINGS) DEF_FILE=$(1) CHAIN_FILE=$(2) SPARE_PLAN=$(3) UTIL_RULE=$(4) \
	CHAIN_CLOCKS="$(CHAIN_CLOCKS)" UTIL_TOLERANCE_PCT=$(UTIL_TOLERANCE_PCT) PIN_SIDES="$(PIN_SIDES)" \
	SIGNAL_LAYERS="$(SIGNAL_LAYERS)" $(LAYOUT_TOOL) scripts/floorplan_check.tcl

check-floorplan: $(PLACED_DEF) $(PLACED_CHAIN_FILE) $(SPARE_PLAN)
	@mkdir -p $(CHECKS)/floorplan
	@$(call FLOORPLAN,$(PLACED_DEF),$(PLACED_CHAIN_FILE),$(SPARE_PLAN),placed) > $(CHECKS)/floorplan/log.txt 2>&1; \
	status=$$?; grep "^floorplan check" $(CHECKS)/floorplan/log.txt; exit $$status

# The same targets on the final layout, whose spare flops stay off the
# chains. Utilization is judged on the placed layout only, because the final
# one also holds the hold and repair buffers and the spares.
check-scan-final: $(FINAL_DEF) $(CHAIN_FILE) $(SPARE_PLAN)
	@mkdir -p $(CHECKS)/scan_final
	@$(call FLOORPLAN,$(FINAL_DEF),$(CHAIN_FILE),$(SPARE_PLAN),final) > $(CHECKS)/scan_final/log.txt 2>&1; \
	status=$$?; grep "^floorplan check" $(CHECKS)/scan_final/log.txt; exit $$status

# Spare cells of the routed base against their plan, every one on its ties.
# The ECO's own checks judge the spares that it used.
SPARE_REPORT = python3 scripts/spare_report.py $(1) $(2) --lef $(LEF_FILES) --output $(3)

check-spares: $(BASE_DEF) $(SPARE_PLAN) scripts/spare_report.py
	@mkdir -p $(CHECKS)/spares
	@$(call SPARE_REPORT,$(BASE_DEF),$(SPARE_PLAN),$(CHECKS)/spares) > $(CHECKS)/spares/log.txt 2>&1; \
	status=$$?; grep "^spare report" $(CHECKS)/spares/log.txt; exit $$status

# sed expressions that turn the macros of master $(1) upside down
FLIP_MACROS = -e '/ $(1) + /s/) N /) FS /; / $(1) + /s/) FN /) S /'

# Run a check on a bad input and pass only if it fails with the expected message.
define expect_failure
	@echo "checks: $(1) on a bad input"
	@if $(2) > $(3) 2>&1; then echo "checks: $(1) passed a bad input"; exit 1; fi
	@grep -q -- "$(4)" $(3) || { echo "checks: $(1) failed without '$(4)'"; tail -n 5 $(3); exit 1; }
	@grep -- "$(4)" $(3) | head -n 3
	@echo "checks: $(1) failed as it should"
endef

BAD := $(CHECKS)/bad

checks-failing: $(CHECKS)/cells/cells.v $(CHECKS)/scan/chains.hex check-views-failing check-spares-failing
	@mkdir -p $(BAD)
	python3 scripts/netlist_patch.py $(FINAL_NETLIST) $(BAD)/scan_cut.v --tie-scan-input 3 --chains $(CHAIN_FILE)
	$(call expect_failure,scan shift,$(call SCAN_SIM,$(BAD)/scan_cut.v),$(BAD)/scan.log,chains FAILED)
	python3 scripts/netlist_patch.py $(FINAL_NETLIST) $(BAD)/unknown_valid.v --unknown-register dose_valid
	$(call expect_failure,four-state reset run,$(call RESET_X_SIM,$(BAD)/unknown_valid.v) +revision=$(FINAL_REVISION),$(BAD)/reset_x.log,reset x: FAILED)
	python3 scripts/netlist_patch.py $(FINAL_NETLIST) $(BAD)/unzeroed_line.v --unzeroed 'u_window.coverage_q[5][39:32]' --flag u_flow_ctrl.band_frame_q
	$(call expect_failure,four-state frame start,$(call RESET_X_SIM,$(BAD)/unzeroed_line.v) +revision=$(FINAL_REVISION),$(BAD)/reset_x_frame.log,have unknown dose data)
	python3 scripts/netlist_patch.py $(SYNTH_NETLIST) $(BAD)/reset_gate.v --reset-into-gate
	$(call expect_failure,reset assertion,$(call RESET_ASSERTION,$(BAD)/reset_gate.v),$(BAD)/reset_assertion.log,clock gate ENA)
	sed -e '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(FINAL_DEF) > $(BAD)/all_slvt.def
	$(call expect_failure,utilization,$(call UTILIZATION,$(BAD)/all_slvt.def),$(BAD)/utilization.log,SLVT share)
	awk '/^\*D_NET/ { count++; skip = count % 2 } !skip { print } /^\*END/ { skip = 0 }' $(FINAL_SPEF) > $(BAD)/half_nets.spef
	$(call expect_failure,clock report,$(call CLOCKS,$(BAD)/half_nets.spef,$(BAD)/clocks),$(BAD)/clocks.log,have no parasitics)
	sed $(foreach master,$(SRAM_MASTERS),$(call FLIP_MACROS,$(master))) $(PLACED_DEF) > $(BAD)/flipped.def
	awk '$$1 == 2 { $$2 = $$2 + 1 } { print }' $(PLACED_CHAIN_FILE) > $(BAD)/scan_chains.txt
	$(call expect_failure,floorplan check,$(call FLOORPLAN,$(BAD)/flipped.def,$(BAD)/scan_chains.txt,$(SPARE_PLAN),placed),$(BAD)/floorplan.log,FAIL)

# A layout and plan without the east module e3, and a plan one spare flop
# short in a module whose spare flops the ECO left unused.
check-spares-failing: $(BASE_DEF) $(FINAL_DEF) $(SPARE_PLAN) $(CHAIN_FILE)
	@mkdir -p $(BAD)
	sed -e '/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_e3_/d}' $(BASE_DEF) > $(BAD)/no_e3.def
	grep -v '^e3 ' $(SPARE_PLAN) > $(BAD)/no_e3_plan.txt
	$(call expect_failure,spare report,$(call SPARE_REPORT,$(BAD)/no_e3.def,$(BAD)/no_e3_plan.txt,$(BAD)/spares),$(BAD)/spares.log,FAIL: east .* under 40)
	awk -v plan=$(SPARE_PLAN) 'FILENAME != plan { if (match($$1, /^spare_.*_sdf_/)) used[substr($$1, 7, RLENGTH - 11)] = 1; next } \
		!done && $$1 !~ /^#/ && !($$1 in used) { for (i = 5; i <= NF; i++) if ($$i ~ /^SDF:[1-9]/) { split($$i, entry, ":"); $$i = "SDF:" (entry[2] - 1); done = 1; break } } { print }' \
		$(wildcard $(FINAL_LAYOUT)/used_spares.txt) $(SPARE_PLAN) > $(BAD)/one_flop_less.txt
	$(call expect_failure,final scan check,$(call FLOORPLAN,$(FINAL_DEF),$(CHAIN_FILE),$(BAD)/one_flop_less.txt,final),$(BAD)/scan_final.log,on no chain)

# Workload power of the final layout at TT, by class and unit
POWER_DIR := $(CHECKS)/power_split
POWER_PERIOD_NS := $(CORE_PERIOD_NS)
POWER_BENCH := tb/bpc_channel_tb.sv
POWER_LIBS := $(foreach vt,$(VT_FLAVORS),$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))))) \
	$(SRAM_LIBS)
POWER_LIMITS := $(SIGNOFF_CONFIG:.toml=.limits.toml)
POWER_UNANNOTATED_MAX_PCT := 1

# workload power of the sign-off power check over the whole run, release
# 2.0's layouts (run 31); the derivative's limits fix its window, so the
# whole run has no sign-off figure there
POWER_SIGNOFF_MW_1000 := 25.591
POWER_SIGNOFF_MW_1200 := 26.318
POWER_SIGNOFF_MW_compact :=
POWER_SIGNOFF_MW := $(POWER_SIGNOFF_MW_$(GRADE))
POWER_TITLE_1000 := 1.0 GHz block
POWER_TITLE_1200 := 1.2 GHz grade
POWER_TITLE_compact := compact derivative
POWER_TITLE := Workload power at TT, $(POWER_TITLE_$(GRADE)), clk $(POWER_PERIOD_NS) ns

.PHONY: report-power-split report-power-split-failing

# The SRAM model drives X on its read port while idle, and a four-state run
# carries that into the data path for most of the workload. The design runs
# in two states from 0 instead, as in the sign-off's own simulation. The dump
# covers the whole run.
POWER_SIM = $(SIMULATE) --timescale 1ns/1ps $(CHECKS)/cells/cells.v $(FINAL_NETLIST) $(SRAM_MODEL) $(POWER_BENCH) \
	scripts/workload_dump.sv --top workload_dump -nospecify --two-state=0 --two-state-module $(DESIGN) \
	+test=workload +period_ns=$(POWER_PERIOD_NS) +vcd=$(1)

$(POWER_DIR)/workload.vcd: $(CHECKS)/cells/cells.v $(FINAL_NETLIST) $(SRAM_MODEL) $(POWER_BENCH) scripts/workload_dump.sv
	@mkdir -p $(@D)
	@rm -f $@ $@.part
	@echo "checks: workload run of $(FINAL_NETLIST) at $(POWER_PERIOD_NS) ns"
	@start=$$(date +%s); \
	$(call POWER_SIM,$@.part) < /dev/null > $(@D)/workload.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -v '^- \|^FIGURE \|^[[:space:]]*$$' $(@D)/workload.log | tail -n 1); \
	echo "checks: workload run ended with $$status after $$(( $$(date +%s) - start )) s: $$verdict"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $(@D)/workload.log \
	  && grep -q "clk period $(POWER_PERIOD_NS) ns" $(@D)/workload.log && mv $@.part $@

POWER_SPLIT = NETLIST_FILE=$(FINAL_NETLIST) LIB_FILES="$(POWER_LIBS)" SDC_FILE=$(FINAL_SDC) SPEF_FILE=$(FINAL_SPEF) \
	VCD_FILE=$(1) VCD_SCOPE=workload_dump/bench/dut REPORT_DIR=$(2) UNANNOTATED_MAX_PCT=$(POWER_UNANNOTATED_MAX_PCT) \
	$(LAYOUT_TOOL) scripts/power_split.tcl
# the table of report folder $(1): sign-off figure $(2), title $(3), dump $(4)
POWER_TABLE = python3 scripts/power_split.py $(1) --limits $(POWER_LIMITS) $(if $(2),--signoff-mw $(2)) \
	--title "$(3)" --vcd $(4) --output $(1)/table.txt
POWER_REPORT = { $(call POWER_SPLIT,$(1),$(2)) && $(call POWER_TABLE,$(2),$(POWER_SIGNOFF_MW),$(POWER_TITLE),$(POWER_DIR)/workload.vcd); }

report-power-split: $(POWER_DIR)/workload.vcd $(FINAL_NETLIST) $(FINAL_SPEF) $(POWER_LIMITS) scripts/power_split.tcl scripts/power_split.py
	@start=$$(date +%s); \
	$(call POWER_REPORT,$<,$(POWER_DIR)) > $(POWER_DIR)/log.txt 2>&1; \
	status=$$?; grep "^power split" $(POWER_DIR)/log.txt; \
	echo "checks: power split ended with $$status after $$(( $$(date +%s) - start )) s"; exit $$status
	@cat $(POWER_DIR)/table.txt

# The report without its activity file must fail.
report-power-split-failing: $(FINAL_NETLIST) $(FINAL_SPEF) scripts/power_split.tcl scripts/power_split.py
	@mkdir -p $(POWER_DIR)/bad
	@rm -f $(POWER_DIR)/bad/workload.vcd
	$(call expect_failure,power split,$(call POWER_REPORT,$(POWER_DIR)/bad/workload.vcd,$(POWER_DIR)/bad),$(POWER_DIR)/bad/log.txt,power split: FAIL: .*workload.vcd is missing)

checks: report-power-split
checks-failing: report-power-split-failing

# Workload power in a window of the workload run, and the stream window check

# Each window is a pair of rising clk edges (ns) in the workload run at the
# grade's simulated period. The bench's half period of 0.4165 ns rounds to
# 0.417 ns at 1 ps precision, so the grade's clk runs at 0.834 ns.
ifeq ($(GRADE),1200)
POWER_WINDOW_stream := 31314.615 33023.481
POWER_WINDOW_load := 311.499 31017.711
POWER_WINDOW_BAD := 30000.231 33023.481
else
POWER_WINDOW_stream := 31361.5 33410.5
POWER_WINDOW_load := 311.5 31017.5
POWER_WINDOW_BAD := 30000.5 33410.5
endif

# the sign-off power check in each window, release 2.0's 1.0 GHz layout
# (runs 30 and 31), the grade's recovered layout (run 40) and the
# derivative's (run 35); only the 1.0 GHz block's load window has one
POWER_WINDOW_SIGNOFF_MW_stream_1000 := 43.934
POWER_WINDOW_SIGNOFF_MW_stream_1200 := 48.618
POWER_WINDOW_SIGNOFF_MW_stream_compact := 43.943
POWER_WINDOW_SIGNOFF_MW_load_1000 := 23.132
POWER_WINDOW_SIGNOFF_MW_load_1200 :=
POWER_WINDOW_SIGNOFF_MW_load_compact :=
POWER_WINDOW_SIGNOFF_MW_stream := $(POWER_WINDOW_SIGNOFF_MW_stream_$(GRADE))
POWER_WINDOW_SIGNOFF_MW_load := $(POWER_WINDOW_SIGNOFF_MW_load_$(GRADE))

STREAM_WINDOW = python3 scripts/stream_window.py $(POWER_DIR)/workload.vcd --clock clk \
	--from-ns $(word 1,$(1)) --to-ns $(word 2,$(1))

.PHONY: check-stream-window check-stream-window-failing report-power-windows

# The throughput window must hold a transfer and a beat in every cycle.
check-stream-window: $(POWER_DIR)/workload.vcd scripts/stream_window.py
	$(call STREAM_WINDOW,$(POWER_WINDOW_stream))

# A window that starts in the calibration load must fail.
check-stream-window-failing: $(POWER_DIR)/workload.vcd scripts/stream_window.py
	@mkdir -p $(POWER_DIR)/bad
	$(call expect_failure,stream window,$(call STREAM_WINDOW,$(POWER_WINDOW_BAD)),$(POWER_DIR)/bad/stream_window.log,stream window: FAIL: .* cycles lack a transfer or a beat)

checks: check-stream-window
checks-failing: check-stream-window-failing

# The grade's sign-off and ECO configurations, or the limits that they
# include, must judge power in that window.
POWER_WINDOW_CONFIGS := $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG:.toml=_eco.toml)
POWER_WINDOW_CHECK = python3 scripts/power_window_check.py $(1) --from-ns $(word 1,$(POWER_WINDOW_stream)) \
	--to-ns $(word 2,$(POWER_WINDOW_stream))

.PHONY: check-power-window check-power-window-failing

check-power-window: $(POWER_WINDOW_CONFIGS) scripts/power_window_check.py
	@for config in $(POWER_WINDOW_CONFIGS); do $(call POWER_WINDOW_CHECK,$$config) || exit 1; done

# A configuration whose window starts in the calibration load must fail.
check-power-window-failing: $(SIGNOFF_CONFIG) scripts/power_window_check.py
	@mkdir -p $(POWER_DIR)/bad
	printf '[power]\nfrom_ns = %s\nto_ns = %s\n' $(POWER_WINDOW_BAD) > $(POWER_DIR)/bad/config.toml
	$(call expect_failure,power window,$(call POWER_WINDOW_CHECK,$(POWER_DIR)/bad/config.toml),$(POWER_DIR)/bad/power_window.log,power window: FAIL: .* the stream window is)

checks: check-power-window
checks-failing: check-power-window-failing

# Times of the load, the stream and the windows in the dump
$(POWER_DIR)/times.txt: $(POWER_DIR)/workload.vcd scripts/workload_times.py scripts/stream_window.py
	python3 scripts/workload_times.py $< > $@.part && mv $@.part $@
	@grep -v ': read [0-9]' $@

# The dump cut to a window, which starts at time 0 and names its window
$(POWER_DIR)/%/window.vcd: $(POWER_DIR)/workload.vcd scripts/vcd_window.py
	@mkdir -p $(@D)
	python3 scripts/vcd_window.py $< --from-ns $(word 1,$(POWER_WINDOW_$*)) --to-ns $(word 2,$(POWER_WINDOW_$*)) \
		--output $@.part > $(@D)/cut.log && mv $@.part $@

# Keep the cut dumps for the SRAM access counts.
.PRECIOUS: $(POWER_DIR)/%/window.vcd

POWER_WINDOW_REPORT = { WINDOW_FROM_NS=$(word 1,$(POWER_WINDOW_$(1))) WINDOW_TO_NS=$(word 2,$(POWER_WINDOW_$(1))) \
	$(call POWER_SPLIT,$(POWER_DIR)/$(1)/window.vcd,$(POWER_DIR)/$(1)) && \
	$(call POWER_TABLE,$(POWER_DIR)/$(1),$(POWER_WINDOW_SIGNOFF_MW_$(1)),$(POWER_TITLE)$(comma) $(1) window \
	$(word 1,$(POWER_WINDOW_$(1))) to $(word 2,$(POWER_WINDOW_$(1))) ns,$(POWER_DIR)/$(1)/window.vcd); }

report-power-window-%: $(POWER_DIR)/%/window.vcd $(FINAL_NETLIST) $(FINAL_SPEF) $(POWER_LIMITS) scripts/power_split.tcl scripts/power_split.py
	@start=$$(date +%s); \
	$(call POWER_WINDOW_REPORT,$*) > $(POWER_DIR)/$*/log.txt 2>&1; \
	status=$$?; grep "^power split" $(POWER_DIR)/$*/log.txt; \
	echo "checks: power split of the $* window ended with $$status after $$(( $$(date +%s) - start )) s"; exit $$status
	@cat $(POWER_DIR)/$*/table.txt

report-power-windows: report-power-window-stream report-power-window-load

# The split must refuse the whole run's dump for a window, and a cut dump
# for the whole run.
.PHONY: report-power-window-failing
checks-failing: report-power-window-failing

report-power-window-failing: $(POWER_DIR)/workload.vcd $(POWER_DIR)/stream/window.vcd $(FINAL_NETLIST) $(FINAL_SPEF) scripts/power_split.tcl
	@mkdir -p $(POWER_DIR)/bad
	$(call expect_failure,power split window,WINDOW_FROM_NS=$(word 1,$(POWER_WINDOW_stream)) WINDOW_TO_NS=$(word 2,$(POWER_WINDOW_stream)) \
		$(call POWER_SPLIT,$(POWER_DIR)/workload.vcd,$(POWER_DIR)/bad/window),$(POWER_DIR)/bad/window_whole_dump.log,power split: FAIL: .* holds no window)
	$(call expect_failure,power split window,$(call POWER_SPLIT,$(POWER_DIR)/stream/window.vcd,$(POWER_DIR)/bad/window),$(POWER_DIR)/bad/window_cut_dump.log,power split: FAIL: .* and no window was asked for)

checks: report-power-window-stream

# layout picture for the README
picture: $(CHECKS)/picture/$(DESIGN).png

$(CHECKS)/picture/$(DESIGN).png: $(FINAL_DEF) scripts/picture.tcl
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(FINAL_DEF) PICTURE_FILE=$@ $(PICTURE_TOOL) scripts/picture.tcl

# Hand-off views
VIEWS := $(CHECKS)/views
VIEW_SESSIONS := $(VIEWS)/sessions
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
PLAIN_TIMER := sta -no_init -no_splash -threads 4 -exit
COMMITTED_VIEWS := $(VIEW_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_NAME)_$(mode).sdc) $(VIEW_NAME)_scan.txt
BUILT_VIEWS := $(addprefix $(VIEWS)/,$(VIEW_NAME).gds $(VIEW_NAME).v $(VIEW_NAME).spef $(COMMITTED_VIEWS) \
	$(foreach corner,$(VIEW_CORNERS),clock_insertion_$(corner).txt))

# Hand off the GDS, netlist and parasitics that sign-off judged, not a second
# write of the same database. Under another cell name only the top module,
# the parasitics' design and the GDS top cell are renamed.
VIEW_COPY = $(if $(filter $(DESIGN),$(VIEW_NAME)),cp $(1) $(2),python3 scripts/view_rename.py $(DESIGN) $(VIEW_NAME) $(1) $(2))

$(VIEWS)/$(VIEW_NAME).gds: $(FINAL_GDS) scripts/view_rename.py
	@mkdir -p $(@D)
	$(call VIEW_COPY,$<,$@)

$(VIEWS)/$(VIEW_NAME).v: $(FINAL_NETLIST) scripts/view_rename.py
	@mkdir -p $(@D)
	$(call VIEW_COPY,$<,$@)

$(VIEWS)/$(VIEW_NAME).spef: $(FINAL_SPEF) scripts/view_rename.py
	@mkdir -p $(@D)
	$(call VIEW_COPY,$<,$@)

# One session a view: the view, the mode's constraints, the tool and the log's name.
# The kit ships one set of extraction rules, with no corner models and no
# scale factors, so every corner reads the one SPEF of the final layout.
define view_session
	@mkdir -p $(VIEW_SESSIONS)
	@SETTINGS_FILE=$(SETTINGS) DEF_FILE=$(FINAL_DEF) SPEF_FILE=$(FINAL_SPEF) NETLIST_FILE=$(FINAL_NETLIST) \
	CHAIN_FILE=$(CHAIN_FILE) SDC_FILE=$(2) MODE=$(4) VIEW=$(1) VIEW_NAME=$(VIEW_NAME) VIEWS_DIR=$(VIEWS) SESSION_DIR=$(VIEW_SESSIONS) \
	$(3) scripts/views.tcl > $(VIEW_SESSIONS)/$(5).log 2>&1 \
	|| { tail -n 20 $(VIEW_SESSIONS)/$(5).log; exit 1; }; grep "^views" $(VIEW_SESSIONS)/$(5).log
endef

$(VIEWS)/$(VIEW_NAME).lef: $(FINAL_DEF) scripts/views.tcl
	$(call view_session,abstract,,$(LAYOUT_TOOL),,abstract)

# constraints of each mode, then a read in a plain timer with the hand-off
# netlist and parasitics
$(VIEWS)/$(VIEW_NAME)_%.sdc: constraints/%.sdc $(FINAL_DEF) $(FINAL_SPEF) $(VIEWS)/$(VIEW_NAME).v $(VIEWS)/$(VIEW_NAME).spef scripts/views.tcl
	$(call view_session,$*,$<,$(LAYOUT_TOOL),,$*)
	$(call view_session,confirm,,$(PLAIN_TIMER),$*,confirm_$*)

# one timing model and clock arrival a corner
$(VIEWS)/$(VIEW_NAME)_%.lib $(VIEWS)/clock_insertion_%.txt: $(FINAL_SDC) $(FINAL_DEF) $(FINAL_SPEF) scripts/views.tcl
	$(call view_session,$*,$(FINAL_SDC),$(LAYOUT_TOOL),,$*)

$(VIEWS)/$(VIEW_NAME)_scan.txt: $(CHAIN_FILE) $(FINAL_NETLIST) scripts/views.tcl
	$(call view_session,scan,,$(LAYOUT_TOOL),,scan)

views: $(BUILT_VIEWS)

# Refresh the committed abstract, timing models, constraints and chain description from the build.
views-commit: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p $(VIEWS_COMMITTED)
	@for file in $(COMMITTED_VIEWS); do cp $(VIEWS)/$$file $(VIEWS_COMMITTED)/$$file; echo "views: refreshed $(VIEWS_COMMITTED)/$$file"; done

# Frozen outline and port budgets, in um and ps. Static test controls, scan
# ports (timed in shift, at 10 ns) and the synchronized resets are judged by
# presence, direction and width only.
VIEW_OUTLINE ?= 190.08 95.04
SUPPLY_LAYER := M9
CLOCK_PERIODS := clk $(CORE_PERIOD_PS) rclk 10000
SETUP_UNCERTAINTY := 30
PORT_BUDGETS := cov_* clk 450 dose_* clk 650 reg_* rclk 4000
UNTIMED_PORTS := scan_en test_mode scan_in scan_out rst_n rrst_n
OUTPUT_LOAD := 5

VIEW_CHECK = python3 scripts/views_check.py --top $(VIEW_NAME) --lef $(1) \
	--liberty $(foreach corner,$(VIEW_CORNERS),$(corner)=$(if $(filter SS,$(corner)),$(2),$(VIEWS)/$(VIEW_NAME)_$(corner).lib)) \
	--netlist $(VIEWS)/$(VIEW_NAME).v --scan $(VIEWS)/$(VIEW_NAME)_scan.txt --insertion $(VIEWS)/clock_insertion_SS.txt \
	--sdc $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(VIEW_NAME)_$(mode).sdc) --spef $(VIEWS)/$(VIEW_NAME).spef --gds $(VIEWS)/$(VIEW_NAME).gds \
	--settings $(SETTINGS) --outline "$(VIEW_OUTLINE)" --pin-sides "$(PIN_SIDES)" --supply-layer $(SUPPLY_LAYER) \
	--periods "$(CLOCK_PERIODS)" --budgets "$(PORT_BUDGETS)" --untimed "$(UNTIMED_PORTS)" \
	--setup-uncertainty $(SETUP_UNCERTAINTY) --load $(OUTPUT_LOAD) --chain-clocks "$(CHAIN_CLOCKS)"

# A grade's abstract equals the 1.0 GHz block's committed one, apart from
# the SLVT implant obstruction.
ABSTRACT_COMPARE = python3 scripts/abstract_compare.py views/$(DESIGN).lef $(1)

check-abstract: $(VIEWS)/$(VIEW_NAME).lef scripts/abstract_compare.py
	@$(call ABSTRACT_COMPARE,$(VIEWS)/$(VIEW_NAME).lef) > $(VIEW_SESSIONS)/abstract.log 2>&1; \
	status=$$?; cat $(VIEW_SESSIONS)/abstract.log; exit $$status

check-views: views scripts/views_check.py
	@$(call VIEW_CHECK,$(VIEWS)/$(VIEW_NAME).lef,$(VIEWS)/$(VIEW_NAME)_SS.lib) > $(VIEW_SESSIONS)/check.log 2>&1; \
	status=$$?; grep "^views check" $(VIEW_SESSIONS)/check.log; exit $$status

# a west pin moved to the east edge, an abstract under another cell name,
# and a timing model without one setup arc
check-views-failing: views
	@mkdir -p $(BAD)
	awk '/^  PIN cov_data\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 = $(word 1,$(VIEW_OUTLINE)) - 0.084; $$4 = $(word 1,$(VIEW_OUTLINE)); pin = 0 } { print }' \
		$(VIEWS)/$(VIEW_NAME).lef > $(BAD)/west_pin_east.lef
	$(call expect_failure,views check,$(call VIEW_CHECK,$(BAD)/west_pin_east.lef,$(VIEWS)/$(VIEW_NAME)_SS.lib),$(BAD)/views_lef.log,cov_data\[0\] at .* is not on the west edge)
	sed -E 's/^(MACRO|  FOREIGN|END) $(VIEW_NAME)\b/\1 $(VIEW_NAME)_other/' $(VIEWS)/$(VIEW_NAME).lef > $(BAD)/other_name.lef
	$(call expect_failure,views check,$(call VIEW_CHECK,$(BAD)/other_name.lef,$(VIEWS)/$(VIEW_NAME)_SS.lib),$(BAD)/views_name.log,other_name.lef holds MACRO $(VIEW_NAME)_other)
	$(call expect_failure,abstract compare,$(call ABSTRACT_COMPARE,$(BAD)/west_pin_east.lef),$(BAD)/abstract.log,abstract compare: FAIL)
	awk '/^    pin\("cov_valid"\)/ { pin = 1 } pin && /^      timing\(\) \{/ { held = $$0; next } \
		held != "" { held = held "\n" $$0; if ($$0 ~ /^      \}/) { if (held !~ /setup_rising/) print held; else pin = 0; held = "" }; next } { print }' \
		$(VIEWS)/$(VIEW_NAME)_SS.lib > $(BAD)/no_setup.lib
	$(call expect_failure,views check,$(call VIEW_CHECK,$(VIEWS)/$(VIEW_NAME).lef,$(BAD)/no_setup.lib),$(BAD)/views_lib.log,cov_valid has no setup arc from clk)

# The released block's views and the derivative's, read into one library.
# The derivative's come from views/compact once committed, and from its own
# build before that.
DERIVATIVE_VIEWS ?= $(if $(wildcard views/compact/bpc_channel_compact.lef),views/compact,build/compact/checks/views)
VIEW_LIBRARY_SETS := views/bpc_channel $(DERIVATIVE_VIEWS)/bpc_channel_compact
VIEW_SET_FILES = $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib)
VIEW_LIBRARY_FILES := $(foreach prefix,$(VIEW_LIBRARY_SETS),$(call VIEW_SET_FILES,$(prefix)))
VIEW_LIBRARY = LEF_FILES="$(LEF_FILES)" VIEW_PREFIXES="$(1)" CORNERS="$(VIEW_CORNERS)" $(LAYOUT_TOOL) scripts/view_library.tcl

.PHONY: check-view-library check-view-library-failing

check-view-library: $(VIEW_LIBRARY_FILES) scripts/view_library.tcl
	@mkdir -p $(CHECKS)/view_library
	@$(call VIEW_LIBRARY,$(VIEW_LIBRARY_SETS)) > $(CHECKS)/view_library/log.txt 2>&1; \
	status=$$?; grep "^view library" $(CHECKS)/view_library/log.txt; exit $$status

# the derivative's views left under the released block's name
check-view-library-failing: $(VIEW_LIBRARY_FILES) scripts/view_library.tcl
	@mkdir -p $(BAD)/view_library
	@for file in $(call VIEW_SET_FILES,$(DERIVATIVE_VIEWS)/bpc_channel_compact); do \
	  sed 's/bpc_channel_compact/bpc_channel/g' $$file > $(BAD)/view_library/$$(basename $$file); \
	done
	$(call expect_failure,view library,$(call VIEW_LIBRARY,views/bpc_channel $(BAD)/view_library/bpc_channel_compact),$(BAD)/view_library.log,macro bpc_channel is defined 2 times)

# Layouts and a netlist without the error row's SRAM. Every stage, report and
# check that counts the SRAMs must stop on them. The flow's stages read the
# layouts as databases of a build folder of their own.
BAD_FLOW := $(BAD)/flow
LAYOUT_DB = LEF_FILES="$(LEF_FILES)" DEF_FILE=$(1) DB_FILE=$(2) $(LAYOUT_TOOL) scripts/layout_db.tcl > $(2).log 2>&1 \
	|| { tail -n 5 $(2).log; exit 1; }
FLOW_MACRO_REPORT = FLOW_BUILD=$(BAD_FLOW) STAGE=place REPORT=$(1) $(LAYOUT_TOOL) scripts/flow_macro_reports.tcl
BAD_LEAKAGE = NETLIST_FILE=$(1) CORNER=TT REPORT_FILE=$(BAD)/leakage.txt LIB_FILES="$(call CORNER_LIBS,TT)" \
	$(PLAIN_TIMER) scripts/leakage.tcl

.PHONY: check-sram-count-failing
checks-failing: check-sram-count-failing

check-sram-count-failing: $(FLOW_BUILD)/floorplan/$(DESIGN).odb $(PLACED_DEF) $(PLACED_CHAIN_FILE) $(SPARE_PLAN) \
		$(BASE_DEF) $(FINAL_DEF) $(FINAL_SPEF) $(FINAL_NETLIST) scripts/layout_db.tcl scripts/flow_macro_reports.tcl
	@mkdir -p $(BAD_FLOW)/floorplan $(BAD_FLOW)/place
	$(call DROP_ERROR_ROW_DEF,$(FLOW_BUILD)/floorplan/$(DESIGN).def,$(BAD)/floorplan_no_error_row.def)
	$(call DROP_ERROR_ROW_DEF,$(PLACED_DEF),$(BAD)/placed_no_error_row.def)
	$(call DROP_ERROR_ROW_DEF,$(BASE_DEF),$(BAD)/base_no_error_row.def)
	$(call DROP_ERROR_ROW_DEF,$(FINAL_DEF),$(BAD)/final_no_error_row.def)
	$(call DROP_ERROR_ROW_NETLIST,$(FINAL_NETLIST),$(BAD)/final_no_error_row.v)
	@$(call LAYOUT_DB,$(BAD)/floorplan_no_error_row.def,$(BAD_FLOW)/floorplan/$(DESIGN).odb)
	@$(call LAYOUT_DB,$(BAD)/placed_no_error_row.def,$(BAD_FLOW)/place/$(DESIGN).odb)
	$(call expect_failure,power grid stage,FLOW_BUILD=$(BAD_FLOW) $(LAYOUT_TOOL) flow/pdn.tcl,$(BAD)/pdn.log,flow: floorplan database: 6 SRAMs found)
	$(call expect_failure,clock tree stage,FLOW_BUILD=$(BAD_FLOW) $(LAYOUT_TOOL) flow/cts.tcl,$(BAD)/cts.log,flow: place database: 6 SRAMs found)
	$(call expect_failure,flow macro clock report,$(call FLOW_MACRO_REPORT,clocks),$(BAD)/flow_macro_clocks.log,place: 6 SRAMs found)
	$(call expect_failure,flow typical macro slews,$(call FLOW_MACRO_REPORT,slews),$(BAD)/flow_macro_slews.log,place: 6 SRAMs found)
	$(call expect_failure,functional constraints,$(call PATH_REPORT,$(BAD)/final_no_error_row.def,func,SS,1,$(BAD)/paths_func),$(BAD)/func_sdc.log,func.sdc: 6 SRAM instances found)
	$(call expect_failure,shift constraints,$(call PATH_REPORT,$(BAD)/final_no_error_row.def,shift,SS,1,$(BAD)/paths_shift),$(BAD)/shift_sdc.log,shift.sdc: 6 SRAM instances found)
	$(call expect_failure,floorplan check,$(call FLOORPLAN,$(BAD)/placed_no_error_row.def,$(PLACED_CHAIN_FILE),$(SPARE_PLAN),placed),$(BAD)/floorplan_srams.log,the DEF holds 6 SRAMs)
	$(call expect_failure,sram setup,$(call SRAM_SETUP_REPORT,$(BAD)/final_no_error_row.def,$(FINAL_SPEF),$(BAD)/sram_setup),$(BAD)/sram_setup_srams.log,holds 6 SRAMs)
	$(call expect_failure,spare report,$(call SPARE_REPORT,$(BAD)/base_no_error_row.def,$(SPARE_PLAN),$(BAD)/spares_srams),$(BAD)/spares_srams.log,the layout holds 6 SRAMs)
	$(call expect_failure,leakage,$(call BAD_LEAKAGE,$(BAD)/final_no_error_row.v),$(BAD)/leakage.log,holds 6 SRAMs)

# The leakage recovery must stop on a routing violation: its stage runs on
# the routed repair's layout with one cell moved by a site (54 nm) off its
# wires, read as the database of a build folder of its own.
BAD_RECOVER_FLOW := $(BAD)/recover_flow

.PHONY: check-recover-failing

check-recover-failing: $(FLOW_BUILD)/eco/$(DESIGN).odb flow/recover.tcl scripts/layout_db.tcl
	@mkdir -p $(BAD_RECOVER_FLOW)/eco
	$(call MOVE_ONE_CELL,$(FLOW_BUILD)/eco/$(DESIGN).def,$(BAD)/eco_moved_cell.def)
	@$(call LAYOUT_DB,$(BAD)/eco_moved_cell.def,$(BAD_RECOVER_FLOW)/eco/$(DESIGN).odb)
	$(call expect_failure,leakage recovery stage,FLOW_BUILD=$(BAD_RECOVER_FLOW) $(LAYOUT_TOOL) flow/recover.tcl,$(BAD)/recover.log,recover: routing violations in the routed repair's layout)

# The leakage recovery must stop on a hold miss at FF: its stage runs on the
# routed repair's layout with the longest run of buffers ahead of ready_q's
# data pin (dose_ready's path) bypassed and the two nets routed again.
BAD_RECOVER_HOLD_FLOW := $(BAD)/recover_hold_flow

.PHONY: check-recover-hold-failing

check-recover-hold-failing: $(FLOW_BUILD)/eco/$(DESIGN).odb flow/recover.tcl tests/faults/recover_hold_bypass.tcl
	@rm -rf $(BAD_RECOVER_HOLD_FLOW)
	@mkdir -p $(BAD)
	@echo "checks: hold buffers ahead of ready_q's data pin bypassed in $(BAD_RECOVER_HOLD_FLOW)"
	@FAULT_DB=$(BAD_RECOVER_HOLD_FLOW)/eco/$(DESIGN).odb $(LAYOUT_TOOL) tests/faults/recover_hold_bypass.tcl \
	  > $(BAD)/recover_hold_bypass.log 2>&1 || { tail -n 5 $(BAD)/recover_hold_bypass.log; exit 1; }
	@grep "^fault:" $(BAD)/recover_hold_bypass.log
	$(call expect_failure,leakage recovery stage hold,FLOW_BUILD=$(BAD_RECOVER_HOLD_FLOW) $(LAYOUT_TOOL) flow/recover.tcl,$(BAD)/recover_hold.log,recover: hold slack -[0-9.]* ps at fast after the changes)
	@test ! -f $(BAD_RECOVER_HOLD_FLOW)/recover/$(DESIGN).odb || { echo "checks: the recovery saved $(BAD_RECOVER_HOLD_FLOW)/recover/$(DESIGN).odb after a hold miss"; exit 1; }
