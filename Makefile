# BPC rasterizer channel

SHELL := /bin/bash
.DEFAULT_GOAL := all

LANES ?= 10
SIGNOFF_CORES ?= 8

# Speed grade: 1000 for the 1.0 GHz block, 1200 for the 1.2 GHz grade, and
# compact for the 1.0 GHz compact derivative. Each has its own sign-off
# configuration and build folder.
GRADE ?= 1000
GRADE_1200_PERIOD_PS := 833
COMPACT_SRAM_MASTERS := fakeram_256x64 fakeram7_128x64
COMPACT_RTL_DEFINES := BPC_ERROR_ROW_128X64
SRAM_MASTERS := fakeram_256x64
RTL_DEFINES :=

# Cell name of the hand-off views. The derivative's RTL top and layout keep
# the name bpc_channel, which the locked testbench instantiates, and only its
# views are renamed, so that a chip library can hold both macros.
VIEW_NAME := bpc_channel
SPARE_PLAN := flow/spare_plan.txt
LEAD_PLAN := flow/sram_lead_plan.txt

# The final stage reads the routed repair, or in the grade the leakage
# recovery after it, which returns SLVT cells to LVT or RVT wherever setup
# keeps its margin.
FINAL_SOURCE := eco
ifeq ($(GRADE),1000)
CORE_PERIOD_PS := 1000
VT_FLAVORS := RVT LVT
SIGNOFF_CONFIG := signoff/bpc_channel.toml
GRADE_BUILD := build
GRADE_DESIGN := design.json
# hold buffers on the SRAM inputs' paths, in the other classes (release
# 2.3's count plus 8%) and in all
HOLD_SRAM_MAX := 100
HOLD_OTHER_MAX := 1106
HOLD_TOTAL_MAX := 1206
else ifeq ($(GRADE),1200)
CORE_PERIOD_PS := $(GRADE_1200_PERIOD_PS)
VT_FLAVORS := RVT LVT SLVT
SIGNOFF_CONFIG := signoff/bpc_channel_1200.toml
GRADE_BUILD := build/1200
GRADE_DESIGN := build/1200/design.json
FINAL_SOURCE := recover
VIEWS_COMMITTED := views/1200
SLVT_MAX_PCT := 11.2
LOGIC_LEAKAGE_MAX_UW := 223
GRADE_CHECKS := check-abstract check-leakage
GRADE_CHECKS_FAILING := check-leakage-failing check-recover-failing check-recover-hold-failing
HOLD_SRAM_MAX := 100
HOLD_OTHER_MAX := 1257
HOLD_TOTAL_MAX := 1357
else ifeq ($(GRADE),compact)
CORE_PERIOD_PS := 1000
VT_FLAVORS := RVT LVT
SRAM_MASTERS := $(COMPACT_SRAM_MASTERS)
RTL_DEFINES := $(COMPACT_RTL_DEFINES)
SIGNOFF_CONFIG := signoff/bpc_channel_compact.toml
GRADE_BUILD := build/compact
GRADE_DESIGN := build/compact/design.json
VIEWS_COMMITTED := views/compact
VIEW_NAME := bpc_channel_compact
SPARE_PLAN := flow/spare_plan_compact.txt
SPARE_MIN := 550
VIEW_OUTLINE := 172.8 86.4
GRADE_CHECKS := check-view-library
GRADE_CHECKS_FAILING := check-view-library-failing
HOLD_SRAM_MAX := 100
HOLD_OTHER_MAX := 1225
HOLD_TOTAL_MAX := 1325
else
$(error GRADE is $(GRADE), not 1000, 1200 or compact)
endif
FLOW_BUILD ?= $(GRADE_BUILD)/flow
CHECKS ?= $(GRADE_BUILD)/checks
SRAM_COUNT := 7
export GRADE CORE_PERIOD_PS VT_FLAVORS SRAM_MASTERS SRAM_COUNT RTL_DEFINES FINAL_SOURCE

# A layout or netlist without the error row's SRAM, for the checks that
# count the SRAMs. The DEF drops the component and its net connections, and
# the netlist drops the instance.
ERROR_ROW_SRAM := u_line_buffer.u_error_row.u_macro
DROP_ERROR_ROW_DEF = perl -pe 'BEGIN { $$name = quotemeta "$(ERROR_ROW_SRAM)" } \
	$$inside = 1 if /^COMPONENTS /; $$inside = 0 if /^END COMPONENTS/; \
	s/^COMPONENTS (\d+)/"COMPONENTS " . ($$1 - 1)/e; $$_ = "" if $$inside && /^\s*- $$name\s/; \
	s/\(\s*$$name\s+\S+\s*\)\s*//g' $(1) > $(2)
DROP_ERROR_ROW_NETLIST = perl -0777 -pe 'BEGIN { $$name = quotemeta "$(ERROR_ROW_SRAM)" } \
	s/\n\s*\S+\s+\\?$$name\s+\(.*?\);//s' $(1) > $(2)

include model/model.mk
include tools/bench.mk
include tb/tb.mk
include tools/tools.mk
include tools/eco.mk
include tools/checks.mk
include tools/mbist.mk
include tools/test_cells.mk
include tools/reports.mk
-include tools/eco_checks.mk

.PHONY: all layout signoff release signoff-quick base ci ci-function ci-flow ci-early ci-grade check-grade-design check-grade-design-failing check-compact-design check-compact-design-failing spare-plan compare-placement compare-placement-failing clean

# Every result: layout, GDS, hand-off views, picture and own checks. With
# ECO_PATCH given, the layout is that metal-only ECO on the routed base.
all: layout views picture checks

ifeq ($(ECO_PATCH),)
layout: flow-gds
else
layout: eco
endif

# The full sign-off: the layout from this checkout, then the sign-off command
# with the change's configuration and the project's own checks. Its failures
# are the next work.
signoff: all $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The release: the same with the release bars, under which nothing may be
# open. Run it on a clean checkout, whose build folder starts empty.
release: all $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release $(SIGNOFF_FLAGS)

# slack and electrical only, between layouts
signoff-quick: layout $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only slack,electrical --out $(GRADE_BUILD)/signoff/quick

# the routed base alone, held to its committed hash
base: flow-gds check-eco-base

# own checks of an ECO's result, where they are kept
ifneq ($(ECO_PATCH),)
checks: eco-checks
checks-failing: eco-checks-failing
endif

# continuous integration: function, then the flow through global placement
ci: ci-function ci-flow ci-early

ci-function: check-cases check-grade-design check-compact-design $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(GRADE_BUILD)/signoff/ci

ci-flow: flow-place flow-equivalence check-floorplan check-reset-assertion

# a grade or the derivative in CI: the design descriptions, bench, flow and early check
ci-grade: check-grade-design check-compact-design ci-flow ci-early
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(GRADE_BUILD)/signoff/ci

ci-early: flow-place $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/place/$(DESIGN).def --out $(GRADE_BUILD)/signoff/early

# The 1.2 GHz grade's design description is design.json with the core period
# changed, so that its bench runs cannot drift from the released block's.
GRADE_DESIGN_COMPARE = python3 scripts/grade_design.py design.json --period-ps $(GRADE_1200_PERIOD_PS) --compare $(1)

build/1200/design.json: design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json --period-ps $(GRADE_1200_PERIOD_PS) --write $@

check-grade-design: build/1200/design.json
	$(call GRADE_DESIGN_COMPARE,build/1200/design.json)

# A description with one bench run left out must fail the comparison.
checks-failing: check-grade-design-failing

check-grade-design-failing: build/1200/design.json
	@mkdir -p build/checks/bad
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); d['bench']['plusargs'].pop(); json.dump(d, open(sys.argv[2], 'w'))" \
		build/1200/design.json build/checks/bad/one_run_less.json
	$(call expect_failure,grade design,$(call GRADE_DESIGN_COMPARE,build/checks/bad/one_run_less.json),build/checks/bad/grade_design.log,plusargs: 12 entries against 11)

# The compact derivative's description is design.json with its RTL define and
# SRAM masters added, at the same period. Both come from the variables that
# its synthesis and floorplan read.
COMPACT_DESIGN_OPTIONS := --name "compact design" $(addprefix --define ,$(COMPACT_RTL_DEFINES)) $(addprefix --macro ,$(COMPACT_SRAM_MASTERS)) \
	--file rtl/bpc_sram_256x64.v rtl/bpc_sram_128x64.v
COMPACT_DESIGN_COMPARE = python3 scripts/grade_design.py design.json $(COMPACT_DESIGN_OPTIONS) --compare $(1)

build/compact/design.json: design.json scripts/grade_design.py Makefile
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json $(COMPACT_DESIGN_OPTIONS) --write $@

check-compact-design: build/compact/design.json
	$(call COMPACT_DESIGN_COMPARE,build/compact/design.json)

ifeq ($(GRADE),compact)
checks: check-compact-design
endif

# Descriptions with one bench run left out, without the define, without the
# 128-word master or with one more source must fail the comparison.
checks-failing: check-compact-design-failing

COMPACT_BAD := build/checks/bad/compact
COMPACT_DESIGN_EDIT = python3 -c "import json, sys; d = json.load(open(sys.argv[1])); $(1); json.dump(d, open(sys.argv[2], 'w'))" build/compact/design.json $(2)

check-compact-design-failing: build/compact/design.json
	@mkdir -p $(COMPACT_BAD)
	$(call COMPACT_DESIGN_EDIT,d['bench']['plusargs'].pop(),$(COMPACT_BAD)/one_run_less.json)
	$(call expect_failure,compact design,$(call COMPACT_DESIGN_COMPARE,$(COMPACT_BAD)/one_run_less.json),$(COMPACT_BAD)/one_run_less.log,plusargs: 12 entries against 11)
	$(call COMPACT_DESIGN_EDIT,d.pop('defines'),$(COMPACT_BAD)/no_define.json)
	$(call expect_failure,compact design,$(call COMPACT_DESIGN_COMPARE,$(COMPACT_BAD)/no_define.json),$(COMPACT_BAD)/no_define.log,defines: missing)
	$(call COMPACT_DESIGN_EDIT,d['macros'].remove('$(lastword $(COMPACT_SRAM_MASTERS))'),$(COMPACT_BAD)/no_small_macro.json)
	$(call expect_failure,compact design,$(call COMPACT_DESIGN_COMPARE,$(COMPACT_BAD)/no_small_macro.json),$(COMPACT_BAD)/no_small_macro.log,macros: $(lastword $(COMPACT_SRAM_MASTERS)) is missing)
	$(call COMPACT_DESIGN_EDIT,d['files'].append('rtl/fakeram_256x64_model.v'),$(COMPACT_BAD)/one_file_more.json)
	$(call expect_failure,compact design,$(call COMPACT_DESIGN_COMPARE,$(COMPACT_BAD)/one_file_more.json),$(COMPACT_BAD)/one_file_more.log,/files: [0-9]* entries against)

# The SRAM clock lead plan of every level, written from the hold chain
# reports of revision 3's first final layouts (run 48), and its comparison
# with the committed plan. The clock lead check of each level reads it
# (check-sram-lead).
LEAD_REPORTS := $(foreach level,1000 1200 compact,$(level)=runs/excerpts/48_$(level)_hold_pins_rev3.txt)
LEAD_PLAN_WRITE = python3 scripts/sram_lead_plan.py $(addprefix --report ,$(LEAD_REPORTS)) --srams $(SRAM_COUNT) $(1)

.PHONY: sram-lead-plan check-sram-lead-plan check-sram-lead-plan-failing

sram-lead-plan: scripts/sram_lead_plan.py $(foreach report,$(LEAD_REPORTS),$(lastword $(subst =, ,$(report))))
	$(call LEAD_PLAN_WRITE,-o $(LEAD_PLAN))

check-sram-lead-plan: scripts/sram_lead_plan.py
	$(call LEAD_PLAN_WRITE,--compare $(LEAD_PLAN))

checks: check-sram-lead-plan

# A plan with one need changed must fail the comparison, and so must a
# report line that has lost a field.
checks-failing: check-sram-lead-plan-failing

check-sram-lead-plan-failing: scripts/sram_lead_plan.py
	@mkdir -p build/checks/bad
	perl -pe 'if (!$$done && /^1000\s/) { s/(-?\d+\.\d)$$/sprintf("%.1f", $$1 + 1)/e; $$done = 1 }' $(LEAD_PLAN) > build/checks/bad/changed_need_plan.txt
	$(call expect_failure,sram lead plan,$(call LEAD_PLAN_WRITE,--compare build/checks/bad/changed_need_plan.txt),build/checks/bad/sram_lead_plan.log,FAIL: .*differs from the plan written from its reports)
	awk '!done && $$1 ~ /u_macro$$/ { $$0 = $$1 " " $$2 " " $$3; done = 1 } { print }' runs/excerpts/48_1000_hold_pins_rev3.txt > build/checks/bad/short_line_pins.txt
	$(call expect_failure,sram lead plan,python3 scripts/sram_lead_plan.py --report 1000=build/checks/bad/short_line_pins.txt --srams $(SRAM_COUNT) --compare $(LEAD_PLAN),build/checks/bad/sram_lead_pins.log,FAIL: .*fields$(comma) unparsed)

# The memory test's compares must stay still in the stream's throughput
# window: no net of a compare's cone, from the select-gated read data to the
# fail register, may change there.
.PHONY: check-compare-still

check-compare-still: report-power-window-stream scripts/compare_activity.py
	python3 scripts/compare_activity.py $(POWER_DIR)/stream

checks: check-compare-still

# Spare plan of a grade, written from its routed layout before the spares go
# in. The derivative's smaller rows are covered with fewer grid modules, so
# its plan is filled up to the 550 spares that its placed cell count asks for.
SPARE_PLAN_WRITE = python3 scripts/spare_plan.py $(1) $(2) --lef $(LEF_FILES) --layout "the $(VIEW_NAME) layout" \
	$(if $(SPARE_MIN),--min-spares $(SPARE_MIN)) -o $(3)

spare-plan: $(FLOW_BUILD)/route/$(DESIGN).def $(FLOW_BUILD)/synth/$(DESIGN).v scripts/spare_plan.py
	$(call SPARE_PLAN_WRITE,$(word 1,$^),$(word 2,$^),$(SPARE_PLAN))

# A layout without the error row's SRAM must stop the plan.
.PHONY: spare-plan-failing
checks-failing: spare-plan-failing

spare-plan-failing: $(FINAL_DEF) $(SYNTH_NETLIST) scripts/spare_plan.py
	@mkdir -p $(CHECKS)/bad
	$(call DROP_ERROR_ROW_DEF,$<,$(CHECKS)/bad/no_error_row.def)
	$(call expect_failure,spare plan,$(call SPARE_PLAN_WRITE,$(CHECKS)/bad/no_error_row.def,$(SYNTH_NETLIST),$(CHECKS)/bad/spare_plan.txt),$(CHECKS)/bad/spare_plan.log,holds 6 SRAMs$(comma) 7 expected)

# Placement against a build of an earlier release: every cell but the fill
# keeps its place, and only spares are new.
PLACEMENT_REFERENCE ?=
PLACEMENT_COMPARE = python3 scripts/placement_compare.py $(1) $(2)

compare-placement: $(FLOW_BUILD)/final/$(DESIGN).def
	@test -n "$(PLACEMENT_REFERENCE)" || { echo "compare-placement: PLACEMENT_REFERENCE is not set"; exit 1; }
	$(call PLACEMENT_COMPARE,$(PLACEMENT_REFERENCE),$<)

# The layout against itself with one cell moved by a site must fail.
checks-failing: compare-placement-failing

compare-placement-failing: $(FLOW_BUILD)/final/$(DESIGN).def
	@mkdir -p $(CHECKS)/bad
	awk '/^COMPONENTS/ { inside = 1 } inside && !done && $$2 ~ /^u_regs\./ && /PLACED/ { sub(/\( [0-9]+ /, "( " ($$7 + 54) " "); done = 1 } { print }' $< > $(CHECKS)/bad/one_moved.def
	$(call expect_failure,placement compare,$(call PLACEMENT_COMPARE,$<,$(CHECKS)/bad/one_moved.def),$(CHECKS)/bad/placement.log,placement compare: FAIL: u_regs)

clean:
	rm -rf build/flow build/checks build/tb build/model build/signoff build/1200 build/compact
