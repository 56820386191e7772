# Metal-only ECO rules

# An ECO is a gate-level patch on the routed base, given as
# ECO_PATCH=eco/NAME.patch. Its result is held to the base's function by the
# grade's ECO configuration. Without ECO_PATCH the layout is the routed base.
ECO_BASE := $(FLOW_BUILD)/final/$(DESIGN)
ECO_BASE_HASH := eco/base_$(GRADE).sha256
ECO_BAD := $(GRADE_BUILD)/eco/bad
ECO_NAME := $(basename $(notdir $(ECO_PATCH)))
ECO_SIGNOFF_CONFIG := $(SIGNOFF_CONFIG:.toml=_eco.toml)
ECO_PARTS := $(ECO_PATCH)
ECO_BUILD := $(GRADE_BUILD)/eco/$(ECO_NAME)

.PHONY: eco eco-parts eco-signoff eco-hash-commit check-eco-base check-eco-base-failing check-eco-stop-failing check-eco-hold-stop-failing

# Stop unless every part of the change is there.
eco-parts:
	@test -n "$(ECO_PATCH)" || { echo "eco: no ECO_PATCH given"; exit 1; }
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

# one cell of a DEF moved by one site (54 nm), fill, taps and spares apart
MOVE_ONE_CELL = perl -pe 'if (!$$moved && /^\s*- (?!FILLER|TAPCELL|spare_)\S+ \S+ .*\+ PLACED \( (-?\d+) /) { $$x = $$1 + 54; s/PLACED \( -?\d+ /PLACED ( $$x /; $$moved = 1 }' \
	$(1) > $(2)

check-eco-base-failing: $(ECO_BASE).def scripts/base_hash.py
	@mkdir -p $(ECO_BAD)
	$(call MOVE_ONE_CELL,$(ECO_BASE).def,$(ECO_BAD)/moved_cell.def)
	$(call expect_failure,base hash,$(call BASE_HASH_COMPARE,$(ECO_BAD)/moved_cell.def),$(ECO_BAD)/base_hash.log,base hash: FAIL)

# A spare buffer taken far off the kernel products' tightest path must stop
# the ECO stage on its setup miss and leave no database behind.
ECO_STOP_PATCH := tests/faults/eco_far_buffer.patch
ECO_STOP_BUILD := $(ECO_BAD)/far_buffer

checks-failing: check-eco-stop-failing

check-eco-stop-failing: $(ECO_BASE).odb $(ECO_STOP_PATCH) flow/eco_patch.tcl | check-eco-base
	@rm -rf $(ECO_STOP_BUILD)
	@mkdir -p $(ECO_STOP_BUILD)
	$(call expect_failure,ECO stage timing,ECO_PATCH=$(ECO_STOP_PATCH) ECO_BUILD=$(ECO_STOP_BUILD) $(LAYPNR) -log $(ECO_STOP_BUILD)/log.txt flow/eco_patch.tcl,$(ECO_BAD)/far_buffer.log,eco: FAIL: setup WNS -)
	@test ! -f $(ECO_STOP_BUILD)/$(DESIGN).odb || { echo "checks: the ECO stage kept $(ECO_STOP_BUILD)/$(DESIGN).odb after a miss"; exit 1; }

# dose_ready moved past its port buffer and hold buffers must stop the ECO
# stage on its hold miss and leave no database behind.
ECO_HOLD_STOP_PATCH := tests/faults/eco_hold_bypass.patch
ECO_HOLD_STOP_BUILD := $(ECO_BAD)/hold_bypass

checks-failing: check-eco-hold-stop-failing

check-eco-hold-stop-failing: $(ECO_BASE).odb $(ECO_HOLD_STOP_PATCH) flow/eco_patch.tcl | check-eco-base
	@rm -rf $(ECO_HOLD_STOP_BUILD)
	@mkdir -p $(ECO_HOLD_STOP_BUILD)
	$(call expect_failure,ECO stage hold,ECO_PATCH=$(ECO_HOLD_STOP_PATCH) ECO_BUILD=$(ECO_HOLD_STOP_BUILD) $(LAYPNR) -log $(ECO_HOLD_STOP_BUILD)/log.txt flow/eco_patch.tcl,$(ECO_BAD)/hold_bypass.log,eco: FAIL: hold WNS -.* endpoint u_flow_ctrl.ready_q)
	@test ! -f $(ECO_HOLD_STOP_BUILD)/$(DESIGN).odb || { echo "checks: the ECO stage kept $(ECO_HOLD_STOP_BUILD)/$(DESIGN).odb after a miss"; exit 1; }

# The ECO stage reads the base's database and chain description and writes
# into its own folder.
$(ECO_BUILD)/inputs.sha: eco-parts $(ECO_BASE).odb FORCE
	$(call hash_inputs,laypnr --version,$(ECO_BASE).odb $(FLOW_BUILD)/place/scan_chains.txt $(ECO_PATCH) $(FLOW_COMMON) flow/spares.tcl $(SPARE_PLAN) flow/eco_patch.tcl flow/scan_trace.tcl)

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

ECO_SYNTH := $(FLOW_BUILD)/synth/$(DESIGN).v

# the grade's sign-off checks on the ECO's layout, held to the base
ECO_SIGNOFF = signoff run $(ECO_SIGNOFF_CONFIG) -D base=$(FLOW_BUILD) -D eco=$(ECO_BUILD) -D synth=$(ECO_SYNTH) \
	-j $(SIGNOFF_CORES)

eco-signoff: eco $(GRADE_DESIGN)
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff
