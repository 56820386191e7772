# BPC rasterizer channel

SHELL := /bin/bash
.DEFAULT_GOAL := all

LANES ?= 10
SIGNOFF_CORES ?= 8

# Speed grade: 1000 for the 1.0 GHz block, 1200 for the 1.2 GHz grade. Each
# grade has its own sign-off configuration and build folder.
GRADE ?= 1000
GRADE_1200_PERIOD_PS := 833
ifeq ($(GRADE),1000)
CORE_PERIOD_PS := 1000
VT_FLAVORS := RVT LVT
SIGNOFF_CONFIG := signoff/bpc_channel.toml
GRADE_BUILD := build
GRADE_DESIGN := design.json
else ifeq ($(GRADE),1200)
CORE_PERIOD_PS := $(GRADE_1200_PERIOD_PS)
VT_FLAVORS := RVT LVT SLVT
SIGNOFF_CONFIG := signoff/bpc_channel_1200.toml
GRADE_BUILD := build/1200
GRADE_DESIGN := build/1200/design.json
VIEWS_COMMITTED := views/1200
GRADE_CHECKS := check-abstract
else
$(error GRADE is $(GRADE), not 1000 or 1200)
endif
FLOW_BUILD ?= $(GRADE_BUILD)/flow
CHECKS ?= $(GRADE_BUILD)/checks
export GRADE CORE_PERIOD_PS VT_FLAVORS

include model/model.mk
include tools/bench.mk
include tb/tb.mk
include tools/tools.mk
include tools/eco.mk
include tools/checks.mk
include tools/reports.mk
-include tools/eco_checks.mk

.PHONY: all layout signoff release signoff-quick base base-signoff ci ci-function ci-flow ci-early ci-grade ci-eco check-grade-design check-grade-design-failing spare-plan compare-placement compare-placement-failing clean

# Every result: layout, GDS, hand-off views, picture and own checks. The
# layout is the routed base with the change ECO (blank unless given) made on
# it in metal.
all: layout views picture checks

layout: eco

# The full sign-off: the layout from this checkout, then the sign-off command
# with the change's configuration and the project's own checks. Its failures
# are the next work.
signoff: all $(ECO_DESIGN)
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS)

# The release: the same with the release bars, under which nothing may be
# open. Run it on a clean checkout, whose build folder starts empty.
release: all $(ECO_DESIGN)
	$(ECO_SIGNOFF) --release $(SIGNOFF_FLAGS)

# slack and electrical only, between layouts
signoff-quick: layout $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only slack,electrical --out $(GRADE_BUILD)/signoff/quick

# the routed base alone, held to its committed hash, and its sign-off
base: flow-gds check-eco-base

base-signoff: base $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# own checks of the ECO's result, where they are kept
ifneq ($(wildcard tools/eco_checks.mk),)
checks: eco-checks
checks-failing: eco-checks-failing
endif

# continuous integration: function, then the flow through global placement
ci: ci-function ci-flow ci-early ci-eco

ci-function: check-cases check-grade-design $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(GRADE_BUILD)/signoff/ci

ci-flow: flow-place flow-equivalence check-floorplan check-reset-assertion

# the 1.2 GHz grade in CI: its design descriptions, bench, flow and early check
ci-grade: check-grade-design check-eco-design check-eco-design-failing ci-flow ci-early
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

# A change's patched copy has a design description of its own in each grade:
# design.json with the copy's files and the grade's period, and the change's
# part played second in one base run, never the workload's. The model is the
# copy's too, and the specification stays the checkout's.
ECO_RUN := +test=swap_boundary
ECO_PART := +then=$(ECO_NAME)
ECO_DESIGN_ARGUMENTS = design.json --period-ps $(CORE_PERIOD_PS) --change $(ECO_NAME) --source $(ECO_SOURCE) \
	--run "$(ECO_RUN)" --part "$(ECO_PART)"

# The check reads design.json itself, not the writer's output.
ECO_DESIGN_CHECK = python3 scripts/eco_design_check.py design.json $(1) --period-ps $(CORE_PERIOD_PS) \
	--source $(ECO_SOURCE) --run "$(ECO_RUN)" --part "$(ECO_PART)"

ifneq ($(ECO_FUNCTIONAL),)
.PHONY: check-eco-design check-eco-design-failing

$(ECO_DESIGN): design.json scripts/grade_design.py Makefile
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(ECO_DESIGN_ARGUMENTS) --write $@

check-eco-design: $(ECO_DESIGN) scripts/eco_design_check.py
	$(call ECO_DESIGN_CHECK,$(ECO_DESIGN))

# Four bad descriptions must fail: a base run removed, the part missing, the
# part on the workload run, and a thirteenth run.
checks-failing: check-eco-design-failing

ECO_DESIGN_BAD = python3 -c "import json, sys; d = json.load(open(sys.argv[1])); r = d['bench']['plusargs']; $(1); \
	json.dump(d, open(sys.argv[2], 'w'), indent=2)" $(ECO_DESIGN) $(ECO_BAD)/$(ECO_NAME)_$(2).json

check-eco-design-failing: $(ECO_DESIGN) scripts/eco_design_check.py
	@mkdir -p $(ECO_BAD)
	$(call ECO_DESIGN_BAD,r.remove('+test=gaps'),run_removed)
	$(call expect_failure,eco design without a base run,$(call ECO_DESIGN_CHECK,$(ECO_BAD)/$(ECO_NAME)_run_removed.json),$(ECO_BAD)/eco_design_run_removed.log,'+test=gaps' of design.json is missing)
	$(call ECO_DESIGN_BAD,r.__setitem__(r.index('$(ECO_RUN) $(ECO_PART)'), '$(ECO_RUN)'),part_missing)
	$(call expect_failure,eco design without the part,$(call ECO_DESIGN_CHECK,$(ECO_BAD)/$(ECO_NAME)_part_missing.json),$(ECO_BAD)/eco_design_part_missing.log,the part $(ECO_PART) stands 0 times)
	$(call ECO_DESIGN_BAD,r.__setitem__(r.index('+test=workload'), '+test=workload $(ECO_PART)'),part_on_workload)
	$(call expect_failure,eco design with the part on the workload run,$(call ECO_DESIGN_CHECK,$(ECO_BAD)/$(ECO_NAME)_part_on_workload.json),$(ECO_BAD)/eco_design_part_on_workload.log,the workload run carries the part)
	$(call ECO_DESIGN_BAD,r.append('+test=$(ECO_NAME)'),thirteen_runs)
	$(call expect_failure,eco design with thirteen runs,$(call ECO_DESIGN_CHECK,$(ECO_BAD)/$(ECO_NAME)_thirteen_runs.json),$(ECO_BAD)/eco_design_thirteen_runs.log,13 runs$(comma) design.json has 12)
endif

# A change whose layout has been released before is held to that layout's
# hashes (the GDS without its dates), so that a release that changes only
# tests and descriptions is shown to sign off the same layout.
ECO_LAYOUT_HASH := $(wildcard eco/$(ECO_NAME)_$(GRADE)_layout.sha256)
ECO_LAYOUT_FILES = $(addprefix $(1)/$(DESIGN).,def v spef gds)
ECO_LAYOUT_COMPARE = python3 scripts/layout_hash.py $(1) --compare $(ECO_LAYOUT_HASH)

ifneq ($(ECO_LAYOUT_HASH),)
.PHONY: check-eco-layout check-eco-layout-failing

checks: check-eco-layout
checks-failing: check-eco-layout-failing

check-eco-layout: $(call ECO_LAYOUT_FILES,$(ECO_BUILD)) scripts/layout_hash.py
	$(call ECO_LAYOUT_COMPARE,$(call ECO_LAYOUT_FILES,$(ECO_BUILD)))

# The ECO's DEF with one cell moved by one site must fail.
check-eco-layout-failing: $(call ECO_LAYOUT_FILES,$(ECO_BUILD)) scripts/layout_hash.py
	@mkdir -p $(ECO_BAD)/layout
	$(call MOVE_ONE_CELL,$(ECO_BUILD)/$(DESIGN).def,$(ECO_BAD)/layout/$(DESIGN).def)
	cp $(addprefix $(ECO_BUILD)/$(DESIGN).,v spef gds) $(ECO_BAD)/layout/
	$(call expect_failure,layout hash,$(call ECO_LAYOUT_COMPARE,$(call ECO_LAYOUT_FILES,$(ECO_BAD)/layout)),$(ECO_BAD)/layout_hash.log,layout hash: FAIL: .* bpc_channel.def$(comma) expected)
endif

# The change in CI: its patched copy, its description held to design.json
# and the patched bench.
ci-eco: eco-source check-eco-design check-eco-design-failing
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out $(ECO_BUILD)/ci

# The dose gate section of a grade's blanking patch is written by
# scripts/dose_gates.py from the base's final netlist and DEF; the committed
# patch must hold exactly what it writes.
DOSE_GATES := python3 scripts/dose_gates.py $(FLOW_BUILD)/final/$(DESIGN).v $(FLOW_BUILD)/final/$(DESIGN).def \
	--split-um 42 --lef $(KLAYOUT_LEFS)
DOSE_GATES_COMPARE = sed -n '/^\# Dose gates, written by/,$$p' $(1) | diff -q - $(CHECKS)/dose_gates/written.txt > /dev/null \
	&& echo "dose gates: $(1) holds the written section" || { echo "dose gates: FAIL: $(1) differs from scripts/dose_gates.py"; false; }

.PHONY: check-dose-gates check-dose-gates-failing

$(CHECKS)/dose_gates/written.txt: $(FLOW_BUILD)/final/$(DESIGN).def $(FLOW_BUILD)/final/$(DESIGN).v scripts/dose_gates.py
	@mkdir -p $(@D)
	$(DOSE_GATES) > $@

check-dose-gates: $(CHECKS)/dose_gates/written.txt
	@$(call DOSE_GATES_COMPARE,eco/blank_$(GRADE).patch)

# The patch without its last dose gate move must fail.
check-dose-gates-failing: $(CHECKS)/dose_gates/written.txt
	@mkdir -p $(CHECKS)/bad
	awk '/^move / { last = NR } { line[NR] = $$0 } END { for (i = 1; i <= NR; i++) if (i != last) print line[i] }' \
		eco/blank_$(GRADE).patch > $(CHECKS)/bad/one_move_less.patch
	$(call expect_failure,dose gates,$(call DOSE_GATES_COMPARE,$(CHECKS)/bad/one_move_less.patch),$(CHECKS)/bad/dose_gates.log,dose gates: FAIL)

checks: check-dose-gates
checks-failing: check-dose-gates-failing

# Spare plan, written from the 1.0 GHz layout; its registers and rows are the
# same with and without spares.
spare-plan: build/flow/final/$(DESIGN).def build/flow/synth/$(DESIGN).v scripts/spare_plan.py
	python3 scripts/spare_plan.py $(word 1,$^) $(word 2,$^) -o flow/spare_plan.txt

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
	rm -rf build/flow build/checks build/tb build/model build/signoff build/1200
