# Metal-only ECO rules

# A change is made by its name (ECO=NAME), which selects its patches in eco/
# and the grade's sign-off configuration for it. A rehearsal that keeps the
# function is a gate-level patch given alone (ECO_PATCH=eco/NAME.patch).
ifneq ($(origin ECO_PATCH),undefined)
ifeq ($(origin ECO),undefined)
ECO_REHEARSAL := $(ECO_PATCH)
endif
endif
ECO ?= blank
ECO_BASE := $(FLOW_BUILD)/final/$(DESIGN)
ECO_BASE_HASH := eco/base_$(GRADE).sha256
ECO_BAD := $(GRADE_BUILD)/eco/bad

ifdef ECO_REHEARSAL
ECO_NAME := $(basename $(notdir $(ECO_PATCH)))
ECO_FUNCTIONAL :=
else
ECO_NAME := $(ECO)
ECO_RTL_PATCH := eco/$(ECO_NAME).rtl.patch
ECO_TEST_PATCH := eco/$(ECO_NAME).test.patch
ECO_CHANGE_CONFIG := $(SIGNOFF_CONFIG:.toml=_$(ECO_NAME).toml)
ECO_FUNCTIONAL := $(wildcard $(ECO_RTL_PATCH) $(ECO_TEST_PATCH) $(ECO_CHANGE_CONFIG))
endif

# A functional change has an RTL patch, a test patch, a gate-level patch and
# a sign-off configuration for each grade. Any other change is held to the
# base's function by the grade's ECO configuration.
ifneq ($(ECO_FUNCTIONAL),)
ECO_PATCH ?= eco/$(ECO_NAME)_$(GRADE).patch
ECO_SIGNOFF_CONFIG := $(ECO_CHANGE_CONFIG)
ECO_PARTS := $(ECO_RTL_PATCH) $(ECO_TEST_PATCH) $(ECO_PATCH) $(ECO_SIGNOFF_CONFIG)
else
ECO_PATCH ?= $(firstword $(wildcard eco/$(ECO_NAME)_$(GRADE).patch) eco/$(ECO_NAME).patch)
ECO_SIGNOFF_CONFIG := $(SIGNOFF_CONFIG:.toml=_eco.toml)
ECO_PARTS := $(ECO_PATCH)
endif
ECO_BUILD := $(GRADE_BUILD)/eco/$(ECO_NAME)

# INFO.REV of the ECO's result: a functional change raises the metal
# revision to 1, and a later one must set it here.
ECO_REVISION ?= $(if $(ECO_FUNCTIONAL),1,0)

# A gate-level patch of a functional change, given alone, would be judged
# against the base's function, so it is refused.
ECO_OWNER := $(firstword $(foreach name,$(ECO_NAME) $(patsubst %_$(GRADE),%,$(ECO_NAME)),\
	$(if $(wildcard eco/$(name).rtl.patch eco/$(name).test.patch),$(name))))
ECO_REFUSED := $(if $(ECO_FUNCTIONAL),,$(ECO_OWNER))

.PHONY: eco eco-parts eco-source eco-synth eco-signoff eco-hash-commit check-eco-base check-eco-base-failing

# Stop unless every part of the change is there.
eco-parts:
ifneq ($(ECO_REFUSED),)
	@echo "eco: $(ECO_PATCH) belongs to the change $(ECO_REFUSED); run it with ECO=$(ECO_REFUSED)"; exit 1
endif
	@missing=0; \
	for part in $(ECO_PARTS); do \
	  [ -f $$part ] || { echo "eco: $(ECO_NAME) has no $$part"; missing=1; }; \
	done; \
	exit $$missing

# base layers of the routed block, held to the committed hash
BASE_HASH_COMPARE = python3 scripts/base_hash.py $(1) --compare $(ECO_BASE_HASH)

$(ECO_BASE).odb: $(ECO_BASE).def
	@test -f $@ || { echo "eco: $@ is missing"; exit 1; }

check-eco-base: $(ECO_BASE).def $(ECO_BASE).odb scripts/base_hash.py
	@$(call BASE_HASH_COMPARE,$(ECO_BASE).def)

eco-hash-commit: $(ECO_BASE).def scripts/base_hash.py
	python3 scripts/base_hash.py $< --write $(ECO_BASE_HASH)

# A base DEF with one cell moved by one site (54 nm) must fail the comparison.
checks-failing: check-eco-base-failing

# The release's base must equal the committed hash.
checks: check-eco-base

# one cell of a DEF moved by one site (54 nm)
MOVE_ONE_CELL = perl -pe 'if (!$$moved && /^\s*- (?!FILLER)\S+ \S+ .*\+ PLACED \( (-?\d+) /) { $$x = $$1 + 54; s/PLACED \( -?\d+ /PLACED ( $$x /; $$moved = 1 }' \
	$(1) > $(2)

check-eco-base-failing: $(ECO_BASE).def scripts/base_hash.py
	@mkdir -p $(ECO_BAD)
	$(call MOVE_ONE_CELL,$(ECO_BASE).def,$(ECO_BAD)/moved_cell.def)
	$(call expect_failure,base hash,$(call BASE_HASH_COMPARE,$(ECO_BAD)/moved_cell.def),$(ECO_BAD)/base_hash.log,base hash: FAIL)

# The ECO stage reads the base's database and chain description and writes
# into its own folder.
$(ECO_BUILD)/inputs.sha: eco-parts $(ECO_BASE).odb FORCE
	$(call hash_inputs,laypnr --version,$(ECO_BASE).odb $(FLOW_BUILD)/place/scan_chains.txt $(ECO_PATCH) $(FLOW_COMMON) flow/spares.tcl flow/spare_plan.txt flow/eco_patch.tcl flow/scan_trace.tcl)

$(ECO_BUILD)/$(DESIGN).odb: $(ECO_BUILD)/inputs.sha | check-eco-base
	@echo "eco: $(ECO_NAME) started on $(ECO_BASE).odb"
	@start=$$(date +%s); \
	ECO_PATCH=$(ECO_PATCH) ECO_BUILD=$(ECO_BUILD) $(LAYPNR) -log $(ECO_BUILD)/log.txt flow/eco_patch.tcl > /dev/null; \
	status=$$?; \
	grep -h -e "^eco: \(used\|rerouted\|setup\|.* joins chain\|.* candidate chain\)" -e "routing violations" -e "eco: FAIL" $(ECO_BUILD)/log.txt; \
	echo "eco: $(ECO_NAME) ended with $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || rm -f $@; \
	exit $$status

$(ECO_BUILD)/$(DESIGN).def $(ECO_BUILD)/$(DESIGN).v $(ECO_BUILD)/$(DESIGN).spef $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/used_spares.txt: $(ECO_BUILD)/$(DESIGN).odb
	@test -f $@ || { echo "eco: $@ is missing"; exit 1; }

$(ECO_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	@mkdir -p $(@D)
	$(call klayout_tech,$(ECO_BUILD))

$(ECO_BUILD)/$(DESIGN).gds: $(ECO_BUILD)/$(DESIGN).def $(ECO_BUILD)/klayout.lyt
	$(call gds_merge,$(ECO_BUILD))

eco: $(ECO_BUILD)/$(DESIGN).gds $(ECO_BUILD)/scan_chains.txt

ifneq ($(ECO_FUNCTIONAL),)
# The patched sources: one copy of rtl/, tb/, model/ and tests/cases/ for
# both grades, patched by the RTL and test patches, with its cases written
# again by the patched model.
ECO_SOURCE := build/eco/$(ECO_NAME)/source
ECO_COPIED := $(sort $(shell find rtl tb model tests/cases -type f -not -name '*.pyc' 2> /dev/null))
ECO_DESIGN := $(ECO_BUILD)/design.json

$(ECO_SOURCE)/inputs.sha: eco-parts FORCE
	$(call hash_inputs,$(PYTHON) --version; patch --version | head -n 1,$(ECO_RTL_PATCH) $(ECO_TEST_PATCH) $(ECO_COPIED))

# Clear the copied cases before they are written again, so that none that
# the patched model no longer writes is left behind.
$(ECO_SOURCE)/patched: $(ECO_SOURCE)/inputs.sha
	@echo "eco: patched copy of the sources in $(ECO_SOURCE)"
	@rm -f $@
	@rm -rf $(addprefix $(ECO_SOURCE)/,rtl tb model tests)
	@mkdir -p $(ECO_SOURCE)/tests
	@cp -r rtl tb model $(ECO_SOURCE)/
	@cp -r tests/cases $(ECO_SOURCE)/tests/
	@rm -rf $(ECO_SOURCE)/model/__pycache__
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch --forward < $(ECO_RTL_PATCH)
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch --forward < $(ECO_TEST_PATCH)
	@cd $(ECO_SOURCE) && { $(MODEL_PYTHON) model/bpc_model.py --self-test > self_test.log 2>&1; \
	status=$$?; tail -n 1 self_test.log | sed 's/^/eco: /'; exit $$status; }
	@rm -rf $(ECO_SOURCE)/tests/cases
	@cd $(ECO_SOURCE) && { $(MODEL_PYTHON) model/make_cases.py --out tests/cases > cases.log 2>&1; \
	status=$$?; sed 's/^/eco: /' cases.log; exit $$status; }
	@touch $@

eco-source: $(ECO_SOURCE)/patched

ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL))

$(ECO_RTL): $(ECO_SOURCE)/patched ;

# Resynthesis of the patched RTL for the grade. The synthesis script reads
# the rtl folder beside its own, so it runs from a copy in the ECO folder,
# beside a link to the patched copy's rtl/.
ECO_SYNTH := $(ECO_BUILD)/synth/$(DESIGN).v

$(ECO_BUILD)/synth/inputs.sha: $(ECO_SOURCE)/patched FORCE
	$(call hash_inputs,$(GATESYN) --version; echo LANES=$(LANES) GRADE=$(GRADE) CORE_PERIOD_PS=$(CORE_PERIOD_PS),$(ECO_SOURCE)/rtl/*.v tools/synth.tcl $(SDC_FILES) $(GRADE_SETTINGS))

$(ECO_SYNTH): $(ECO_BUILD)/synth/inputs.sha
	@rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tools $(ECO_BUILD)/flow $(ECO_BUILD)/constraints
	@mkdir -p $(ECO_BUILD)/tools
	@cp tools/synth.tcl $(ECO_BUILD)/tools/synth.tcl
	@ln -s $$(realpath --relative-to=$(ECO_BUILD) $(ECO_SOURCE)/rtl) $(ECO_BUILD)/rtl
	@ln -s $(abspath flow) $(ECO_BUILD)/flow
	@ln -s $(abspath constraints) $(ECO_BUILD)/constraints
	@echo "eco: synthesis of the patched RTL started"
	@start=$$(date +%s); \
	$(GATESYN) $(ECO_BUILD)/tools/synth.tcl $(ECO_BUILD)/synth $(LANES) > $(ECO_BUILD)/synth/log.txt 2>&1; \
	status=$$?; tail -n 3 $(ECO_BUILD)/synth/log.txt; \
	echo "eco: synthesis ended with $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || rm -f $@; \
	exit $$status

eco-synth: $(ECO_SYNTH)

eco: $(ECO_SYNTH)
else
ECO_SYNTH := $(FLOW_BUILD)/synth/$(DESIGN).v
ECO_DESIGN := $(GRADE_DESIGN)
ECO_RTL := $(RTL)
endif

# the grade's sign-off checks on the ECO's layout, held to the base
ECO_SIGNOFF = signoff run $(ECO_SIGNOFF_CONFIG) -D base=$(FLOW_BUILD) -D eco=$(ECO_BUILD) -D synth=$(ECO_SYNTH) \
	-j $(SIGNOFF_CORES)

eco-signoff: eco $(ECO_DESIGN)
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff
