# Continuous integration steps, included by the Makefile

# CI checks the product's level, pd_analyzer_130sq (GRADE=130sq). Steps
# joined by + run side by side, each with its own log, and read the patched
# sources that ci-sources writes before them.
PRODUCT_GRADE := 130sq
PRODUCT_BUILD := build/pd_analyzer_$(PRODUCT_GRADE)
PRODUCT_CONFIG := signoff/pd_analyzer_$(PRODUCT_GRADE).toml
CI_STEPS := check-verdict-bad check-grade-sdc ci-sources ci-signoff-rtl+ci-product-flow+ci-canceller+ci-holdoff
CI_LOGS := build/ci_logs

.PHONY: ci ci-sources ci-signoff-rtl ci-product-flow ci-canceller ci-holdoff

# Every step runs even after a failure, so one run reports them all.
ci:
	@passed=0; failed=0; mkdir -p $(CI_LOGS); \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  targets=$$(echo $$step | tr + ' '); \
	  for target in $$targets; do \
	    ( $(MAKE) --no-print-directory $$target >$(CI_LOGS)/$$target.log 2>&1; echo $$? >$(CI_LOGS)/$$target.status; \
	      echo "$$(( $$(date +%s) - start ))" >$(CI_LOGS)/$$target.seconds ) & \
	  done; \
	  wait; \
	  for target in $$targets; do \
	    echo "== $$target"; \
	    cat $(CI_LOGS)/$$target.log; \
	    if [ "$$(cat $(CI_LOGS)/$$target.status)" = 0 ]; then \
	      passed=$$((passed + 1)); result=passed; \
	    else \
	      failed=$$((failed + 1)); result=FAILED; \
	    fi; \
	    echo "== $$target $$result in $$(cat $(CI_LOGS)/$$target.seconds) s"; \
	  done; \
	  [ "$$step" = "$$targets" ] || echo "== $$step: side by side in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-sources:
	$(MAKE) --no-print-directory GRADE=$(PRODUCT_GRADE) eco-src

# Lock, design, bench, mutants and coverage on the patched RTL, and the
# REVISION bench file
ci-signoff-rtl:
	signoff run $(PRODUCT_CONFIG) --only lock,design,bench,mutants,coverage --out $(PRODUCT_BUILD)/ci_signoff
	$(MAKE) --no-print-directory GRADE=$(PRODUCT_GRADE) revision-bench

# The flow through placement with its checks, the placed netlist against the
# RTL, the floorplan and scan rules, and the early sign-off on the placement
ci-product-flow:
	$(MAKE) --no-print-directory GRADE=$(PRODUCT_GRADE) ci-flow ci-equivalence check-floorplan
	signoff run $(PRODUCT_CONFIG) --early $(PRODUCT_BUILD)/place/pd_analyzer.def

# Directed canceller cases and storms, with their bad inputs
ci-canceller:
	$(MAKE) --no-print-directory GRADE=$(PRODUCT_GRADE) canceller-bench canceller-bench-bad \
	  canceller-storm canceller-storm-before

# The bench of release 1.1 at clk_core periods other than the specified
# 8.696 ns, each run in a configuration that scripts/bench_periods.py writes
# from the release's, with only the period changed
BENCH_PERIODS := 8.696 8.0 7.692 7.4
BENCH_PERIODS_DIR := build/bench_periods

.PHONY: bench-periods ci-eco-bench-7.692

bench-periods:
	$(MAKE) --no-print-directory ECO=1 eco-src
	$(MAKE) --no-print-directory $(addprefix bench-period-,$(BENCH_PERIODS))

bench-period-%:
	config=$$(python3 scripts/bench_periods.py signoff/pd_analyzer_eco.toml $* $(BENCH_PERIODS_DIR)/$*) && \
	signoff run $$config --only bench --out $(BENCH_PERIODS_DIR)/$*/report

ci-eco-bench-7.692:
	$(MAKE) --no-print-directory ECO=1 eco-src
	$(MAKE) --no-print-directory bench-period-7.692

# Bad inputs for the bench checks that follow the period: each case in
# tests/cases/bench_bad_*.sed edits a scratch copy of the release 1.1 RTL,
# and the bench must fail with the case's message at 7.692 and 8.696 ns.
BENCH_BAD_CASES := $(basename $(notdir $(wildcard tests/cases/bench_bad_*.sed)))
BENCH_BAD_PERIODS := 7.692 8.696
BENCH_BAD_DIR := build/bench_bad

.PHONY: bench-bad

bench-bad:
	$(MAKE) --no-print-directory ECO=1 eco-src
	$(MAKE) --no-print-directory $(foreach case,$(BENCH_BAD_CASES),$(addprefix $(case)@,$(BENCH_BAD_PERIODS)))

bench_bad_%:
	@set -- $(subst @, ,bench_bad_$*); case=tests/cases/$$1.sed; out=$(BENCH_BAD_DIR)/$$1/$$2; \
	config=$$(python3 scripts/bench_periods.py signoff/pd_analyzer_eco.toml $$2 $$out --sed $$case \
	  --plusargs "$$(sed -n 's/^# plusargs: //p' $$case)") || exit 1; \
	expect=$$(sed -n 's/^# expect: //p' $$case); \
	if signoff run $$config --only bench --out $$out/report >$$out/signoff.log 2>&1; then \
	  echo "$$1 at $$2 ns: the bench passed on a bad input"; exit 1; \
	fi; \
	grep -q '^FAIL  bench' $$out/signoff.log || { echo "$$1 at $$2 ns: no bench verdict"; exit 1; }; \
	if grep -hE "^ERROR.*($$expect)" $$out/report/bench/run.*.log | head -1 | sed "s/^/$$1 at $$2 ns: /" | grep .; then \
	  :; else echo "$$1 at $$2 ns: the bench failed, but not with '$$expect'"; exit 1; fi

# Detector hold-off after truncated and ordinary pulses
ci-holdoff:
	$(MAKE) --no-print-directory GRADE=$(PRODUCT_GRADE) holdoff-bench holdoff-bench-bad
