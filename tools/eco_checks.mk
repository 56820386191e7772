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

ifneq ($(ECO_FUNCTIONAL),)
# The change's part played second in a base run must leave the base part as
# it is: the merged run's log, with the run's name replaced, equals the base
# run's own log up to and including the base part's totals line. Both run on
# the patched copy in the simulator, at the grade's period.
ECO_MERGED := $(CHECKS)/eco_merged_run
ECO_MERGED_SIM = $(BENCH_SIM) -f $(ECO_MERGED)/files.f --top $(TB_TOP)
ECO_MERGED_PERIOD_NS := $(CORE_PERIOD_NS)
ECO_MERGED_NAME = $(subst $() $(),$(comma),$(patsubst +%,%,$(ECO_RUN) $(ECO_PART)))
ECO_ALONE_NAME = $(subst $() $(),$(comma),$(patsubst +%,%,$(ECO_RUN)))
ECO_TOTALS = base: [0-9]* of [0-9]* transfers, [0-9]* of [0-9]* beats,

.PHONY: check-eco-merged-run check-eco-merged-run-failing

eco-checks: check-eco-merged-run

eco-checks-failing: check-eco-merged-run-failing

$(ECO_MERGED)/files.f: $(ECO_SOURCE)/patched tb/tb.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix $(ECO_SOURCE)/,$(TB_FILES)) > $@

# one run of the patched bench, kept only when the simulator ends normally
define eco_merged_sim
	@echo "merged run: $(1) +period_ns=$(ECO_MERGED_PERIOD_NS) on $(ECO_SOURCE)"
	@$(ECO_MERGED_SIM) $(1) +period_ns=$(ECO_MERGED_PERIOD_NS) < /dev/null > $@.part 2>&1 \
	  || { echo "merged run: FAIL: the simulator ended with $$? on $(1)"; tail -n 5 $@.part; exit 1; }
	@mv $@.part $@
endef

$(ECO_MERGED)/merged.log: $(ECO_MERGED)/files.f tools/bench.mk
	$(call eco_merged_sim,$(ECO_RUN) $(ECO_PART))

$(ECO_MERGED)/alone.log: $(ECO_MERGED)/files.f tools/bench.mk
	$(call eco_merged_sim,$(ECO_RUN))

# Compare the merged log $(1) with the base run's log $(2). A log without the
# base part's totals line fails.
ECO_MERGED_COMPARE = { \
	merged_end=$$(grep -n -m 1 '^$(ECO_MERGED_NAME) $(ECO_TOTALS)' $(1) | cut -d: -f1); \
	alone_end=$$(grep -n -m 1 '^$(ECO_ALONE_NAME) $(ECO_TOTALS)' $(2) | cut -d: -f1); \
	if [ -z "$$merged_end" ]; then \
	  echo "merged run: FAIL: $(1) has no base totals line of $(ECO_MERGED_NAME)"; false; \
	elif [ -z "$$alone_end" ]; then \
	  echo "merged run: FAIL: $(2) has no base totals line of $(ECO_ALONE_NAME)"; false; \
	elif diff <(head -n $$merged_end $(1) | sed 's/$(ECO_MERGED_NAME)/$(ECO_ALONE_NAME)/g') <(head -n $$alone_end $(2)) \
	  > $(ECO_MERGED)/compare.diff; then \
	  echo "merged run: the base part of $(ECO_MERGED_NAME) equals $(ECO_ALONE_NAME) through its totals line ($$alone_end lines)"; \
	  grep -m 1 '^$(ECO_MERGED_NAME) $(ECO_TOTALS)' $(1) | sed 's/^/merged run: /'; \
	else \
	  echo "merged run: FAIL: the base part of $(1) differs from $(2) through the totals line"; \
	  head -n 6 $(ECO_MERGED)/compare.diff; false; \
	fi; }

check-eco-merged-run: $(ECO_MERGED)/merged.log $(ECO_MERGED)/alone.log
	@$(call ECO_MERGED_COMPARE,$(ECO_MERGED)/merged.log,$(ECO_MERGED)/alone.log)

# The base run's log with one beat fewer in its totals line, and the merged
# log cut before its totals line, must fail.
check-eco-merged-run-failing: $(ECO_MERGED)/merged.log $(ECO_MERGED)/alone.log
	@mkdir -p $(ECO_CHECK_BAD)
	perl -pe 'if (!$$changed && s/^(\Q$(ECO_ALONE_NAME)\E base: \d+ of \d+ transfers, )(\d+)/$$1 . ($$2 - 1)/e) { $$changed = 1 }' \
		$(ECO_MERGED)/alone.log > $(ECO_CHECK_BAD)/alone_one_beat_less.log
	@! cmp -s $(ECO_MERGED)/alone.log $(ECO_CHECK_BAD)/alone_one_beat_less.log \
		|| { echo "checks: the totals line of $(ECO_MERGED)/alone.log was not found to change"; exit 1; }
	$(call expect_failure,merged run with a changed totals line,$(call ECO_MERGED_COMPARE,$(ECO_MERGED)/merged.log,$(ECO_CHECK_BAD)/alone_one_beat_less.log),$(ECO_CHECK_BAD)/merged_run_totals.log,differs from)
	awk '/^$(ECO_MERGED_NAME) $(ECO_TOTALS)/ { exit } { print }' $(ECO_MERGED)/merged.log > $(ECO_CHECK_BAD)/merged_cut.log
	$(call expect_failure,merged run cut before its totals line,$(call ECO_MERGED_COMPARE,$(ECO_CHECK_BAD)/merged_cut.log,$(ECO_MERGED)/alone.log),$(ECO_CHECK_BAD)/merged_run_cut.log,has no base totals line)
endif
