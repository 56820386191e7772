# Own checks on an ECO result

ECO_USED_SPARES := $(ECO_BUILD)/used_spares.txt
ECO_CHECK_BAD := $(CHECKS)/bad

.PHONY: eco-checks eco-checks-failing check-eco-spares check-eco-spares-failing check-eco-reset-x-failing

eco-checks: check-eco-spares

eco-checks-failing: check-eco-spares-failing check-eco-reset-x-failing

# spares of the ECO's layout: the used ones as listed, every other one on its ties
check-eco-spares: $(FINAL_DEF) $(ECO_USED_SPARES) $(SPARE_PLAN) scripts/spare_report.py
	@mkdir -p $(CHECKS)/eco_spares
	@$(call SPARE_REPORT,$(FINAL_DEF),$(SPARE_PLAN),$(CHECKS)/eco_spares) --used $(ECO_USED_SPARES) > $(CHECKS)/eco_spares/log.txt 2>&1; \
	status=$$?; grep "^spare report" $(CHECKS)/eco_spares/log.txt; exit $$status

# The list one used spare short, and the layout and plan without the east module e3.
check-eco-spares-failing: $(FINAL_DEF) $(ECO_USED_SPARES) $(SPARE_PLAN) scripts/spare_report.py
	@mkdir -p $(ECO_CHECK_BAD)
	@grep -q '^[^#]' $(ECO_USED_SPARES) || { echo "checks: $(ECO_USED_SPARES) lists no spare to leave out"; exit 1; }
	awk '!dropped && /^[^#]/ { dropped = 1; next } { print }' $(ECO_USED_SPARES) > $(ECO_CHECK_BAD)/one_used_less.txt
	$(call expect_failure,spare report without one used spare,$(call SPARE_REPORT,$(FINAL_DEF),$(SPARE_PLAN),$(ECO_CHECK_BAD)/eco_spares) --used $(ECO_CHECK_BAD)/one_used_less.txt,$(ECO_CHECK_BAD)/eco_spares_used.log,FAIL: .* pins of spares are not on their)
	sed -e '/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_e3_/d}' $(FINAL_DEF) > $(ECO_CHECK_BAD)/eco_no_e3.def
	grep -v '^e3 ' $(SPARE_PLAN) > $(ECO_CHECK_BAD)/eco_no_e3_plan.txt
	grep -v '^spare_e3_' $(ECO_USED_SPARES) > $(ECO_CHECK_BAD)/used_no_e3.txt
	$(call expect_failure,spare report without the module e3,$(call SPARE_REPORT,$(ECO_CHECK_BAD)/eco_no_e3.def,$(ECO_CHECK_BAD)/eco_no_e3_plan.txt,$(ECO_CHECK_BAD)/eco_spares) --used $(ECO_CHECK_BAD)/used_no_e3.txt,$(ECO_CHECK_BAD)/eco_spares_e3.log,FAIL: east .* under 40)

# The final netlist must fail when a revision one higher is expected.
check-eco-reset-x-failing: $(CHECKS)/cells/cells.v $(FINAL_NETLIST)
	@test -n "$(FINAL_REVISION)" || { echo "checks: FINAL_REVISION is not set"; exit 1; }
	@mkdir -p $(ECO_CHECK_BAD)
	$(call expect_failure,four-state revision,$(call RESET_X_SIM,$(FINAL_NETLIST)) +revision=$$(( $(FINAL_REVISION) + 1 )),$(ECO_CHECK_BAD)/eco_reset_x.log,reset x: FAILED$(comma) INFO reads)
