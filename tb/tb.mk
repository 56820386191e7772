# Testbench build and runs

TB_TOP := bpc_channel_tb
TB_BUILD := build/tb
TB_RTL := $(filter-out rtl/fakeram_256x64_model.v,$(sort $(wildcard rtl/*.v)))
TB_FILES := $(TB_RTL) rtl/fakeram_256x64_model.v $(sort $(wildcard tb/models/*.v)) tb/bpc_channel_tb.sv
TB_RUNS := tb/runs.txt
TB_PERIOD_NS := 1.0
TB_VERILATOR := $(TB_BUILD)/verilator/bench

# The team's simulator is named in the tools include. Without it, the runs
# use the Verilator build, which is also what sign-off runs.
ifndef BENCH_SIM
-include tools/bench.mk
endif

# Run every line of the run list through the command $(1), log each run and
# print its verdict. A run passes when its last line is BENCH PASS.
define tb_run_all
	@mkdir -p $(TB_BUILD)/runs
	@failed=0; count=0; begin=$$(date +%s%N); \
	while IFS= read -r plusargs; do \
	  case "$$plusargs" in ''|'#'*) continue ;; esac; \
	  name=$$(printf '%s' "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(TB_BUILD)/runs/$$name.log; \
	  start=$$(date +%s%N); \
	  $(1) $$plusargs +period_ns=$(TB_PERIOD_NS) < /dev/null > $$log 2>&1; \
	  end=$$(date +%s%N); \
	  verdict=$$(grep -v '^- \|^FIGURE \|^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	    result=PASS; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  count=$$((count + 1)); \
	  awk -v n="$$name" -v r="$$result" -v t="$$((end - start))" 'BEGIN { printf "bench: %-22s %s %6.2f s\n", n, r, t / 1e9 }'; \
	  grep -h '^FIGURE ' $$log | sed 's/^/bench:     /'; \
	  [ "$$result" = PASS ] || grep -m 3 'ERROR\|%Error\|%Fatal' $$log | sed 's/^/bench:     /'; \
	done < $(TB_RUNS); \
	awk -v p="$$((count - failed))" -v c="$$count" -v t="$$(( $$(date +%s%N) - begin ))" \
	  'BEGIN { printf "bench: %d of %d runs passed in %.1f s, logs in $(TB_BUILD)/runs\n", p, c, t / 1e9 }'; \
	[ "$$failed" -eq 0 ] && [ "$$count" -gt 0 ]
endef

$(TB_BUILD)/files.f: $(TB_FILES) tb/tb.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(TB_FILES) > $@

$(TB_VERILATOR): $(TB_FILES) tb/tb.mk
	@mkdir -p $(@D)
	@echo "bench: building with Verilator"
	@verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module $(TB_TOP) \
	  -Mdir $(@D) -o bench $(TB_FILES) > $(@D)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(@D)/build.log; exit 1; }

.PHONY: bench bench-build bench-verilator bench-verilator-build

bench-verilator-build: $(TB_VERILATOR)

bench-verilator: $(TB_VERILATOR)
	$(call tb_run_all,$(TB_VERILATOR))

ifdef BENCH_SIM
bench-build: $(TB_BUILD)/files.f
	@echo "bench: checking the build with $(firstword $(BENCH_SIM))"
	@$(BENCH_SIM) --lint-only -f $(TB_BUILD)/files.f --top $(TB_TOP) > $(TB_BUILD)/lint.log 2>&1 \
	  || { tail -n 20 $(TB_BUILD)/lint.log; exit 1; }

bench: bench-build
	$(call tb_run_all,$(BENCH_SIM) -f $(TB_BUILD)/files.f --top $(TB_TOP))
else
bench-build: bench-verilator-build

bench: bench-verilator
endif
