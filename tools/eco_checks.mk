# Own checks on an ECO result

ECO_DEF := $(ECO_BUILD)/$(DESIGN).def
ECO_NETLIST := $(ECO_BUILD)/$(DESIGN).v
ECO_USED_SPARES := $(ECO_BUILD)/used_spares.txt
ECO_CHECK_BAD := $(CHECKS)/bad

.PHONY: eco-checks eco-checks-failing check-eco-spares check-eco-spares-failing check-eco-reset-x check-eco-reset-x-failing

eco-checks: check-eco-spares check-eco-reset-x

eco-checks-failing: check-eco-spares-failing check-eco-reset-x-failing

# spares of the ECO's layout: the used ones as listed, every other one on its ties
check-eco-spares: $(ECO_DEF) $(ECO_USED_SPARES) $(SPARE_PLAN) scripts/spare_report.py
	@mkdir -p $(CHECKS)/eco_spares
	@$(call SPARE_REPORT,$(ECO_DEF),$(SPARE_PLAN),$(CHECKS)/eco_spares) --used $(ECO_USED_SPARES) > $(CHECKS)/eco_spares/log.txt 2>&1; \
	status=$$?; grep "^spare report" $(CHECKS)/eco_spares/log.txt; exit $$status

# The list one used spare short, and the layout and plan without the east module e3.
check-eco-spares-failing: $(ECO_DEF) $(ECO_USED_SPARES) $(SPARE_PLAN) scripts/spare_report.py
	@mkdir -p $(ECO_CHECK_BAD)
	@grep -q '^[^#]' $(ECO_USED_SPARES) || { echo "checks: $(ECO_USED_SPARES) lists no spare to leave out"; exit 1; }
	awk '!dropped && /^[^#]/ { dropped = 1; next } { print }' $(ECO_USED_SPARES) > $(ECO_CHECK_BAD)/one_used_less.txt
	$(call expect_failure,spare report without one used spare,$(call SPARE_REPORT,$(ECO_DEF),$(SPARE_PLAN),$(ECO_CHECK_BAD)/eco_spares) --used $(ECO_CHECK_BAD)/one_used_less.txt,$(ECO_CHECK_BAD)/eco_spares_used.log,FAIL: .* pins of spares are not on their)
	sed -e '/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_e3_/d}' $(ECO_DEF) > $(ECO_CHECK_BAD)/eco_no_e3.def
	grep -v '^e3 ' $(SPARE_PLAN) > $(ECO_CHECK_BAD)/eco_no_e3_plan.txt
	grep -v '^spare_e3_' $(ECO_USED_SPARES) > $(ECO_CHECK_BAD)/used_no_e3.txt
	$(call expect_failure,spare report without the module e3,$(call SPARE_REPORT,$(ECO_CHECK_BAD)/eco_no_e3.def,$(ECO_CHECK_BAD)/eco_no_e3_plan.txt,$(ECO_CHECK_BAD)/eco_spares) --used $(ECO_CHECK_BAD)/used_no_e3.txt,$(ECO_CHECK_BAD)/eco_spares_e3.log,FAIL: east .* under 40)

# four-state run of the ECO's netlist, with INFO.REV and BLANK read after reset
check-eco-reset-x: $(CHECKS)/cells/cells.v $(ECO_NETLIST)
	@test -n "$(ECO_REVISION)" || { echo "checks: ECO_REVISION is not set"; exit 1; }
	@mkdir -p $(CHECKS)/eco_reset_x
	@echo "checks: four-state reset run of $(ECO_NETLIST), revision $(ECO_REVISION)"
	@$(call RESET_X_SIM,$(ECO_NETLIST)) +revision=$(ECO_REVISION) > $(CHECKS)/eco_reset_x/netlist.log 2>&1; \
	status=$$?; grep -e "^reset x" -e "reset x: FAILED" $(CHECKS)/eco_reset_x/netlist.log; \
	test $$status -eq 0 && grep -q "^reset x: no unknown control output" $(CHECKS)/eco_reset_x/netlist.log \
	  && grep -q "^reset x: known dose data on all" $(CHECKS)/eco_reset_x/netlist.log \
	  && grep -q "^reset x: INFO .*, REV $(ECO_REVISION) as expected" $(CHECKS)/eco_reset_x/netlist.log \
	  && { [ $(ECO_REVISION) -eq 0 ] || grep -q "^reset x: BLANK 0x0\+ after reset as expected" $(CHECKS)/eco_reset_x/netlist.log; }

# The same netlist must fail when a revision one higher is expected.
check-eco-reset-x-failing: $(CHECKS)/cells/cells.v $(ECO_NETLIST)
	@test -n "$(ECO_REVISION)" || { echo "checks: ECO_REVISION is not set"; exit 1; }
	@mkdir -p $(ECO_CHECK_BAD)
	$(call expect_failure,four-state revision,$(call RESET_X_SIM,$(ECO_NETLIST)) +revision=$$(( $(ECO_REVISION) + 1 )),$(ECO_CHECK_BAD)/eco_reset_x.log,reset x: FAILED$(comma) INFO reads)
