# Timing path reports for the run records

PATHS_DIR ?= $(CHECKS)/paths
PATHS_DEF ?= $(FINAL_DEF)
PATHS_SLOW_SPEF ?= $(FINAL_SPEF)
PATHS_FAST_SPEF ?= $(FLOW_BUILD)/final/$(DESIGN).fast.spef

# fast corner views
FAST_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,\
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib.gz))))) \
	$(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_*.lib)) \
	$(SRAM_LIBS)

# Time each mode and corner in a session of its own, setup at SS and hold at
# FF. The arguments are the DEF, mode, corner, path count and report folder.
PATH_REPORT = LEF_FILES="$(LEF_FILES)" LIB_FILES="$(if $(filter SS,$(3)),$(SLOW_LIBS),$(FAST_LIBS))" \
	DEF_FILE=$(1) SDC_FILE=constraints/$(2).sdc \
	SPEF_FILE=$(if $(filter SS,$(3)),$(PATHS_SLOW_SPEF),$(PATHS_FAST_SPEF)) \
	MODE=$(2) CORNER=$(3) PATH_COUNT=$(4) REPORT_DIR=$(5) $(LAYOUT_TOOL) scripts/path_report.tcl

define path_session
	@mkdir -p $(PATHS_DIR)/sessions/$(1)_$(2)
	@$(call PATH_REPORT,$(PATHS_DEF),$(1),$(2),$(3),$(PATHS_DIR)/sessions/$(1)_$(2)) \
		> $(PATHS_DIR)/sessions/$(1)_$(2)/log.txt 2>&1; \
	status=$$?; grep "^path report" $(PATHS_DIR)/sessions/$(1)_$(2)/log.txt; exit $$status
endef

.PHONY: report-paths report-paths-failing

PATH_LISTS := setup_func_SS.txt hold_func_FF.txt shift.txt watched.txt summary.txt

report-paths: $(PATHS_DEF) $(PATHS_SLOW_SPEF) $(PATHS_FAST_SPEF) scripts/path_report.tcl
	@rm -f $(addprefix $(PATHS_DIR)/,$(PATH_LISTS))
	$(call path_session,func,SS,5)
	$(call path_session,func,FF,5)
	$(call path_session,shift,SS,1)
	$(call path_session,shift,FF,1)
	@cp $(PATHS_DIR)/sessions/func_SS/paths.txt $(PATHS_DIR)/setup_func_SS.txt
	@cp $(PATHS_DIR)/sessions/func_FF/paths.txt $(PATHS_DIR)/hold_func_FF.txt
	@cat $(PATHS_DIR)/sessions/shift_SS/paths.txt $(PATHS_DIR)/sessions/shift_FF/paths.txt > $(PATHS_DIR)/shift.txt
	@cat $(PATHS_DIR)/sessions/func_SS/watched.txt $(PATHS_DIR)/sessions/func_FF/watched.txt > $(PATHS_DIR)/watched.txt
	@{ cat $(PATHS_DIR)/sessions/func_SS/summary.txt; tail -n +2 $(PATHS_DIR)/sessions/func_FF/summary.txt; } > $(PATHS_DIR)/summary.txt
	@echo "paths: wrote $(PATHS_DIR)/summary.txt"
	@cat $(PATHS_DIR)/summary.txt

# Rename the ready register in the DEF, as a netlist change would, and expect
# the watched group to fail rather than print an empty line.
report-paths-failing: $(PATHS_DEF) $(PATHS_SLOW_SPEF)
	@mkdir -p $(PATHS_DIR)/bad
	sed -e 's/u_flow_ctrl\.ready_q/u_flow_ctrl.ready_hold_q/g' $(PATHS_DEF) > $(PATHS_DIR)/bad/renamed_ready.def
	$(call expect_failure,path report,$(call PATH_REPORT,$(PATHS_DIR)/bad/renamed_ready.def,func,SS,5,$(PATHS_DIR)/bad),$(PATHS_DIR)/bad/log.txt,FAIL: no cell matches u_flow_ctrl.ready_q)

# Setup budget of a routed layout at another period: every endpoint below
# BUDGET_LIMIT_PS, grouped by path class and by unit. Run it on sign-off's
# exported DEF and slow parasitics.
BUDGET_DIR ?= $(CHECKS)/budget
BUDGET_DEF ?= $(FINAL_DEF)
BUDGET_SPEF ?= $(FINAL_SPEF)
BUDGET_PERIOD_PS ?= $(CORE_PERIOD_PS)
BUDGET_LIMIT_PS ?= 0

.PHONY: report-budget

report-budget: $(BUDGET_DEF) $(BUDGET_SPEF) scripts/slack_budget.tcl
	@mkdir -p $(BUDGET_DIR)
	LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SLOW_LIBS)" DEF_FILE=$(BUDGET_DEF) SPEF_FILE=$(BUDGET_SPEF) \
		SDC_FILE=constraints/func.sdc CORE_PERIOD_PS=$(BUDGET_PERIOD_PS) SLACK_LIMIT_PS=$(BUDGET_LIMIT_PS) \
		REPORT_DIR=$(BUDGET_DIR) $(LAYOUT_TOOL) scripts/slack_budget.tcl > $(BUDGET_DIR)/log.txt 2>&1; \
	status=$$?; grep "^slack budget" $(BUDGET_DIR)/log.txt; exit $$status

# Leakage of the final netlist by flavor at TT and SS, spares apart. The
# timer's own state probabilities stand in for the workload's, and the SRAM
# view is typical at every corner.
LEAKAGE_DIR ?= $(CHECKS)/leakage
CORNER_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))) \
	$(SRAM_LIBS)

.PHONY: report-leakage

LEAKAGE_RUN = NETLIST_FILE=$(FINAL_NETLIST) CORNER=$(1) REPORT_FILE=$(LEAKAGE_DIR)/$(1).txt \
	LIB_FILES="$(call CORNER_LIBS,$(1))" $(PLAIN_TIMER) scripts/leakage.tcl > $(LEAKAGE_DIR)/$(1).log 2>&1 \
	|| { tail -n 5 $(LEAKAGE_DIR)/$(1).log; exit 1; }; grep "^leakage" $(LEAKAGE_DIR)/$(1).log

report-leakage: $(FINAL_NETLIST) scripts/leakage.tcl
	@mkdir -p $(LEAKAGE_DIR)
	@$(call LEAKAGE_RUN,TT)
	@$(call LEAKAGE_RUN,SS)

# The logic's leakage at SS held to the grade's limit, by the same report.
# A netlist with every cell in SLVT must fail it.
.PHONY: check-leakage check-leakage-failing

check-leakage: $(FINAL_NETLIST) scripts/leakage.tcl
	@test -n "$(LOGIC_LEAKAGE_MAX_UW)" || { echo "leakage: no LOGIC_LEAKAGE_MAX_UW for grade $(GRADE)"; exit 1; }
	@mkdir -p $(LEAKAGE_DIR)
	@LOGIC_LEAKAGE_MAX_UW=$(LOGIC_LEAKAGE_MAX_UW) $(call LEAKAGE_RUN,SS)

check-leakage-failing: $(FINAL_NETLIST) scripts/leakage.tcl
	@mkdir -p $(CHECKS)/bad
	sed -e 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(FINAL_NETLIST) > $(CHECKS)/bad/all_slvt.v
	$(call expect_failure,leakage limit,NETLIST_FILE=$(CHECKS)/bad/all_slvt.v CORNER=SS REPORT_FILE=$(CHECKS)/bad/leakage_all_slvt.txt \
		LIB_FILES="$(call CORNER_LIBS,SS)" LOGIC_LEAKAGE_MAX_UW=$(LOGIC_LEAKAGE_MAX_UW) $(PLAIN_TIMER) scripts/leakage.tcl,$(CHECKS)/bad/leakage_all_slvt.log,leakage: FAIL: logic leakage)

# Setup at SS around each SRAM of a routed layout: into its inputs by class,
# into its clock gate's enable and from its read data, with its clock's
# arrival. SRAM_SETUP_DEF and SRAM_SETUP_SPEF select another layout, such as
# an earlier release's build.
SRAM_SETUP_DEF ?= $(FINAL_DEF)
SRAM_SETUP_SPEF ?= $(FINAL_SPEF)
SRAM_SETUP_DIR ?= $(CHECKS)/sram_setup
SRAM_SETUP_REPORT = LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SLOW_LIBS)" DEF_FILE=$(1) SPEF_FILE=$(2) \
	SDC_FILE=constraints/func.sdc REPORT_DIR=$(3) LAYOUT_NAME="$(VIEW_NAME)" $(LAYOUT_TOOL) scripts/sram_setup.tcl

.PHONY: report-sram-setup report-sram-setup-failing

report-sram-setup: $(SRAM_SETUP_DEF) $(SRAM_SETUP_SPEF) scripts/sram_setup.tcl
	@mkdir -p $(SRAM_SETUP_DIR)
	@$(call SRAM_SETUP_REPORT,$(SRAM_SETUP_DEF),$(SRAM_SETUP_SPEF),$(SRAM_SETUP_DIR)) > $(SRAM_SETUP_DIR)/log.txt 2>&1; \
	status=$$?; awk '/^sram setup|^Error/' $(SRAM_SETUP_DIR)/log.txt; exit $$status

# The report without its parasitics must fail.
report-sram-setup-failing: $(FINAL_DEF) scripts/sram_setup.tcl
	@mkdir -p $(CHECKS)/bad
	@rm -f $(CHECKS)/bad/no_parasitics.spef
	$(call expect_failure,sram setup,$(call SRAM_SETUP_REPORT,$(FINAL_DEF),$(CHECKS)/bad/no_parasitics.spef,$(CHECKS)/bad/sram_setup),$(CHECKS)/bad/sram_setup.log,sram setup: .*no_parasitics.spef is missing)

checks-failing: report-sram-setup-failing

# SLVT cells of a routed layout by unit, path class and worst setup slack at
# SS, with an LVT histogram beside them. SLVT_DEF, SLVT_SPEF and SLVT_DIR
# select another layout, such as an earlier release's build.
SLVT_DIR ?= $(CHECKS)/slvt
SLVT_DEF ?= $(FINAL_DEF)
SLVT_SPEF ?= $(FINAL_SPEF)
SLVT_CENSUS = LEF_FILES="$(LEF_FILES)" LIB_FILES="$(2)" DEF_FILE=$(1) SPEF_FILE=$(SLVT_SPEF) \
	SDC_FILE=constraints/func.sdc REPORT_DIR=$(3) $(LAYOUT_TOOL) scripts/slvt_census.tcl

.PHONY: report-slvt report-slvt-failing

report-slvt: $(SLVT_DEF) $(SLVT_SPEF) scripts/slvt_census.tcl
	@mkdir -p $(SLVT_DIR)
	@$(call SLVT_CENSUS,$(SLVT_DEF),$(SLOW_LIBS),$(SLVT_DIR)) > $(SLVT_DIR)/log.txt 2>&1; \
	status=$$?; grep "^slvt census" $(SLVT_DIR)/log.txt; exit $$status
	@cat $(SLVT_DIR)/summary.txt

# A layout path that names no file must fail, and so must libraries without
# the SLVT views where the grade allows SLVT.
NO_SLVT_LIBS := $(foreach lib,$(SLOW_LIBS),$(if $(findstring _SLVT_,$(lib)),,$(lib)))

report-slvt-failing: $(SLVT_DEF) $(SLVT_SPEF) scripts/slvt_census.tcl
	@mkdir -p $(CHECKS)/bad
	$(call expect_failure,slvt census,$(call SLVT_CENSUS,$(CHECKS)/bad/no_layout.def,$(SLOW_LIBS),$(CHECKS)/bad/slvt),$(CHECKS)/bad/slvt_no_def.log,slvt census: .*no_layout.def is missing)
ifneq ($(filter SLVT,$(VT_FLAVORS)),)
	$(call expect_failure,slvt census,$(call SLVT_CENSUS,$(SLVT_DEF),$(NO_SLVT_LIBS),$(CHECKS)/bad/slvt),$(CHECKS)/bad/slvt_no_views.log,slvt census: FAIL: .*no Liberty view)
endif

checks-failing: report-slvt-failing

# Hold buffer chains ahead of each SRAM input of a routed layout at FF, with
# the launch and capture arrivals and the requirement that make them. An
# ECO's result has one set of parasitics, which serves at FF too. The fast
# parasitics come out of the final stage beside the DEF without a rule of
# their own, so the script, not make, stops when they are missing.
# HOLD_CHAIN_DEF and HOLD_CHAIN_SPEF select another layout, such as an
# earlier release's build, and HOLD_CHAIN_NAME names it in the reports.
HOLD_CHAIN_DEF ?= $(FINAL_DEF)
HOLD_CHAIN_SPEF ?= $(if $(ECO_PATCH),$(FINAL_SPEF),$(PATHS_FAST_SPEF))
HOLD_CHAIN_DIR ?= $(CHECKS)/hold_chains
HOLD_CHAIN_NAME ?= $(VIEW_NAME)
HOLD_CHAIN_REPORT = LEF_FILES="$(LEF_FILES)" LIB_FILES="$(FAST_LIBS)" DEF_FILE=$(1) SPEF_FILE=$(2) \
	SDC_FILE=constraints/func.sdc REPORT_DIR=$(3) LAYOUT_NAME="$(HOLD_CHAIN_NAME)" $(LAYOUT_TOOL) scripts/hold_chain_trace.tcl

.PHONY: report-hold-chains report-hold-chains-failing

report-hold-chains: $(HOLD_CHAIN_DEF) scripts/hold_chain_trace.tcl
	@mkdir -p $(HOLD_CHAIN_DIR)
	@$(call HOLD_CHAIN_REPORT,$(HOLD_CHAIN_DEF),$(HOLD_CHAIN_SPEF),$(HOLD_CHAIN_DIR)) > $(HOLD_CHAIN_DIR)/log.txt 2>&1 \
	  || { tail -n 5 $(HOLD_CHAIN_DIR)/log.txt; exit 1; }
	@grep "^hold chains\|^sram lead" $(HOLD_CHAIN_DIR)/log.txt

# The trace without its parasitics, and on a layout without the error row's
# SRAM, must fail.
report-hold-chains-failing: $(HOLD_CHAIN_DEF) scripts/hold_chain_trace.tcl
	@mkdir -p $(CHECKS)/bad
	@rm -f $(CHECKS)/bad/no_parasitics.spef
	$(call expect_failure,hold chains,$(call HOLD_CHAIN_REPORT,$(HOLD_CHAIN_DEF),$(CHECKS)/bad/no_parasitics.spef,$(CHECKS)/bad/hold_chains),$(CHECKS)/bad/hold_chains.log,hold chains: .*no_parasitics.spef is missing)
	$(call DROP_ERROR_ROW_DEF,$(HOLD_CHAIN_DEF),$(CHECKS)/bad/hold_chains_no_error_row.def)
	$(call expect_failure,hold chains,$(call HOLD_CHAIN_REPORT,$(CHECKS)/bad/hold_chains_no_error_row.def,$(HOLD_CHAIN_SPEF),$(CHECKS)/bad/hold_chains),$(CHECKS)/bad/hold_chains_srams.log,holds 6 SRAMs$(comma) 7 expected)

checks-failing: report-hold-chains-failing

# Each SRAM clock's lead over its own launch registers at FF, in the layout
# and parasitics that the trace reads, against the need that the plan gives
# for the level. The check writes the trace's reports too.
LEAD_PLAN ?= flow/sram_lead_plan.txt
LEAD_CHECK = LEAD_PLAN_FILE=$(4) LEAD_LEVEL=$(GRADE) $(call HOLD_CHAIN_REPORT,$(1),$(2),$(3))

.PHONY: check-sram-lead check-sram-lead-failing

check-sram-lead: $(HOLD_CHAIN_DEF) $(LEAD_PLAN) scripts/hold_chain_trace.tcl
	@mkdir -p $(HOLD_CHAIN_DIR)
	@$(call LEAD_CHECK,$(HOLD_CHAIN_DEF),$(HOLD_CHAIN_SPEF),$(HOLD_CHAIN_DIR),$(LEAD_PLAN)) > $(HOLD_CHAIN_DIR)/log.txt 2>&1; \
	status=$$?; awk '/^sram lead|^Error/' $(HOLD_CHAIN_DIR)/log.txt; exit $$status

# The check must fail on the layout's own parasitics with 200 fF more at each
# SRAM clock pin, which makes the SRAM clocks about 60 ps later at FF in
# release 2.2's layouts, more than the largest move that release 2.3 plans. It
# must also fail without parasitics and on a plan without the error row.
LEAD_BAD := $(CHECKS)/bad/sram_lead

check-sram-lead-failing: $(HOLD_CHAIN_DEF) $(LEAD_PLAN) scripts/hold_chain_trace.tcl scripts/spef_clock_load.py
	@mkdir -p $(LEAD_BAD)
	python3 scripts/spef_clock_load.py $(HOLD_CHAIN_SPEF) $(LEAD_BAD)/late_clocks.spef --masters $(SRAM_MASTERS) --add-ff 200 --nets $(SRAM_COUNT)
	$(call expect_failure,sram lead,$(call LEAD_CHECK,$(HOLD_CHAIN_DEF),$(LEAD_BAD)/late_clocks.spef,$(LEAD_BAD),$(LEAD_PLAN)),$(LEAD_BAD)/late_clocks.log,sram lead: FAIL: $(SRAM_COUNT) of $(SRAM_COUNT) SRAMs)
	@rm -f $(LEAD_BAD)/no_parasitics.spef
	$(call expect_failure,sram lead,$(call LEAD_CHECK,$(HOLD_CHAIN_DEF),$(LEAD_BAD)/no_parasitics.spef,$(LEAD_BAD),$(LEAD_PLAN)),$(LEAD_BAD)/no_parasitics.log,hold chains: .*no_parasitics.spef is missing)
	grep -v "u_error_row" $(LEAD_PLAN) > $(LEAD_BAD)/no_error_row_plan.txt
	$(call expect_failure,sram lead,$(call LEAD_CHECK,$(HOLD_CHAIN_DEF),$(HOLD_CHAIN_SPEF),$(LEAD_BAD),$(LEAD_BAD)/no_error_row_plan.txt),$(LEAD_BAD)/no_error_row_plan.log,sram lead: FAIL: .*plans no need for u_line_buffer.u_error_row.u_macro)

checks: check-sram-lead
checks-failing: check-sram-lead-failing

# Hold buffers of a routed layout by class at FF: those on the worst hold
# paths into the SRAM inputs, then each other one by its own worst hold path
# as a scan stitch, a port path or another register path. The macro hold
# report prints the classes and the check holds them to the level's limits.
# HOLD_CHAIN_DEF, HOLD_CHAIN_SPEF and HOLD_CHAIN_NAME select the layout as
# for the trace, and HOLD_CLASS_DIR the report folder.
HOLD_CLASS_DIR ?= $(CHECKS)/hold_buffers
HOLD_LIMITS := HOLD_SRAM_MAX="$(HOLD_SRAM_MAX)" HOLD_OTHER_MAX="$(HOLD_OTHER_MAX)" HOLD_TOTAL_MAX="$(HOLD_TOTAL_MAX)"
HOLD_CLASSES = LEF_FILES="$(LEF_FILES)" LIB_FILES="$(FAST_LIBS)" DEF_FILE=$(1) SPEF_FILE=$(2) \
	SDC_FILE=constraints/func.sdc REPORT_DIR=$(3) LAYOUT_NAME="$(HOLD_CHAIN_NAME)" $(4) \
	$(LAYOUT_TOOL) scripts/hold_buffer_classes.tcl

define hold_class_session
	@mkdir -p $(HOLD_CLASS_DIR)
	@$(call HOLD_CLASSES,$(HOLD_CHAIN_DEF),$(HOLD_CHAIN_SPEF),$(HOLD_CLASS_DIR),$(1)) > $(HOLD_CLASS_DIR)/log.txt 2>&1; \
	status=$$?; grep "hold buffers: " $(HOLD_CLASS_DIR)/log.txt; exit $$status
endef

.PHONY: report-macro-hold report-macro-hold-failing check-hold-buffers check-hold-buffers-failing

report-macro-hold: $(HOLD_CHAIN_DEF) scripts/hold_buffer_classes.tcl
	$(call hold_class_session,)

check-hold-buffers: $(HOLD_CHAIN_DEF) scripts/hold_buffer_classes.tcl
	@test -n "$(HOLD_SRAM_MAX)" -a -n "$(HOLD_OTHER_MAX)" -a -n "$(HOLD_TOTAL_MAX)" \
	  || { echo "hold buffers: no hold buffer limits for grade $(GRADE)"; exit 1; }
	$(call hold_class_session,$(HOLD_LIMITS))

checks: check-hold-buffers

# The report on a layout without the error row's SRAM must fail.
report-macro-hold-failing: $(HOLD_CHAIN_DEF) scripts/hold_buffer_classes.tcl
	@mkdir -p $(CHECKS)/bad
	$(call DROP_ERROR_ROW_DEF,$(HOLD_CHAIN_DEF),$(CHECKS)/bad/hold_classes_no_error_row.def)
	$(call expect_failure,macro hold report,$(call HOLD_CLASSES,$(CHECKS)/bad/hold_classes_no_error_row.def,$(HOLD_CHAIN_SPEF),$(CHECKS)/bad/hold_classes),$(CHECKS)/bad/hold_classes_srams.log,holds 6 SRAMs$(comma) 7 expected)

# The check must fail on the layout with one more buffer or inverter renamed
# hold<N> than the total limit allows, and without its parasitics.
check-hold-buffers-failing: $(HOLD_CHAIN_DEF) scripts/hold_buffer_classes.tcl scripts/rename_as_hold.py
	@test -n "$(HOLD_TOTAL_MAX)" || { echo "hold buffers: no hold buffer limits for grade $(GRADE)"; exit 1; }
	@mkdir -p $(CHECKS)/bad
	python3 scripts/rename_as_hold.py $(HOLD_CHAIN_DEF) $(HOLD_CHAIN_SPEF) $$(( $(HOLD_TOTAL_MAX) + 1 )) \
		$(CHECKS)/bad/more_hold.def $(CHECKS)/bad/more_hold.spef
	$(call expect_failure,hold buffer check,$(call HOLD_CLASSES,$(CHECKS)/bad/more_hold.def,$(CHECKS)/bad/more_hold.spef,$(CHECKS)/bad/hold_classes,$(HOLD_LIMITS)),$(CHECKS)/bad/hold_classes_more.log,hold buffers: FAIL: .*all [0-9]* over its limit of $(HOLD_TOTAL_MAX))
	@rm -f $(CHECKS)/bad/no_parasitics.spef
	$(call expect_failure,hold buffer check,$(call HOLD_CLASSES,$(HOLD_CHAIN_DEF),$(CHECKS)/bad/no_parasitics.spef,$(CHECKS)/bad/hold_classes,$(HOLD_LIMITS)),$(CHECKS)/bad/hold_classes_no_parasitics.log,hold buffers: .*no_parasitics.spef is missing)

checks-failing: report-macro-hold-failing check-hold-buffers-failing
