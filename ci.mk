# Continuous integration steps, included by the Makefile

PLACED_DEF ?= build/pd_analyzer/place/pd_analyzer.def
# Steps joined by + run side by side, each with its own log. Those of the
# last group share no build folder, or only read the patched sources that
# ci-sources writes before them, and the grade's flow does not wait for
# release 1.0's routed layout that the ECO needs.
CI_STEPS := check-verdict-bad check-grade-sdc ci-flow ci-equivalence ci-signoff-early check-floorplan ci-sources \
  ci-signoff-rtl+ci-eco-signoff-rtl+ci-grade-signoff-rtl+ci-grade-flow+ci-eco-equivalence+ci-lp-signoff-rtl+ci-lp-flow+ci-sp-signoff-rtl+ci-sp-flow+ci-ar-signoff-rtl+ci-ar-flow+ci-sq-signoff-rtl+ci-sq-flow+ci-metal-signoff-rtl+ci-holdoff
CI_LOGS := build/ci_logs

.PHONY: ci ci-signoff-rtl ci-signoff-early ci-eco-signoff-rtl ci-eco-equivalence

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

ci-signoff-rtl:
	signoff run signoff/pd_analyzer.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_rtl

ci-signoff-early:
	test -f $(PLACED_DEF)
	signoff run signoff/pd_analyzer.toml --early $(PLACED_DEF)

# Patched sources of the ECO and the grade, written once before the steps
# that read them side by side
.PHONY: ci-sources
ci-sources:
	$(MAKE) --no-print-directory ECO=1 eco-src
	$(MAKE) --no-print-directory GRADE=130 eco-src
	$(MAKE) --no-print-directory GRADE=130lp eco-src
	$(MAKE) --no-print-directory GRADE=130sp eco-src
	$(MAKE) --no-print-directory GRADE=130ar eco-src
	$(MAKE) --no-print-directory GRADE=130sq eco-src

# The ECO: its configuration's lock, design and bench checks on the patched
# sources, and its placed netlist against the patched RTL, which needs the
# routed layout of release 1.0 first
ci-eco-signoff-rtl:
	test -f build/pd_analyzer_eco/src/applied || $(MAKE) --no-print-directory ECO=1 eco-src
	signoff run signoff/pd_analyzer_eco.toml --only lock,design,bench --out build/signoff/ci_eco_rtl

ci-eco-equivalence:
	$(MAKE) --no-print-directory ECO=1 equivalence

# The 130 MHz grade: its configuration's lock, design and bench checks on
# the patched sources, its flow through placement with the placed netlist
# against the patched RTL, and the flow checks on that placement. Its bench
# runs the release 1.1 bench at 7.692 ns.
.PHONY: ci-grade ci-grade-signoff-rtl ci-grade-flow

ci-grade: ci-grade-signoff-rtl ci-grade-flow

ci-grade-signoff-rtl:
	test -f build/pd_analyzer_130/src/applied || $(MAKE) --no-print-directory GRADE=130 eco-src
	signoff run signoff/pd_analyzer_130.toml --only lock,design,bench --out build/pd_analyzer_130/ci_signoff

ci-grade-flow:
	$(MAKE) --no-print-directory GRADE=130 ci-flow ci-equivalence

# pd_analyzer_130lp, the grade after power recovery: its configuration's
# lock and design checks, and its flow through placement with the placed
# netlist against the RTL. Its RTL and bench are the grade's byte for byte,
# which the step compares, so the grade's bench step serves both. Its
# settings differ from the grade's only from the clock tree on.
.PHONY: ci-lp-signoff-rtl ci-lp-flow

ci-lp-signoff-rtl:
	test -f build/pd_analyzer_130/src/applied || $(MAKE) --no-print-directory GRADE=130 eco-src
	test -f build/pd_analyzer_130lp/src/applied || $(MAKE) --no-print-directory GRADE=130lp eco-src
	diff -r build/pd_analyzer_130/src/rtl build/pd_analyzer_130lp/src/rtl
	diff -r build/pd_analyzer_130/src/tb build/pd_analyzer_130lp/src/tb
	signoff run signoff/pd_analyzer_130lp.toml --only lock,design --out build/pd_analyzer_130lp/ci_signoff

ci-lp-flow:
	$(MAKE) --no-print-directory GRADE=130lp ci-flow ci-equivalence

# pd_analyzer_130sp, release 1.3 with spare cells and REVISION: its
# configuration's lock, design and bench checks, the REVISION bench file,
# since its RTL differs from the grade's, the register-cone comparison with
# release 1.3's RTL and its bad case, and its flow through placement, spare
# stage included, with the placed netlist against the RTL and the floorplan
# and scan rules on that placement.
.PHONY: ci-sp-signoff-rtl ci-sp-flow

ci-sp-signoff-rtl:
	test -f build/pd_analyzer_130sp/src/applied || $(MAKE) --no-print-directory GRADE=130sp eco-src
	signoff run signoff/pd_analyzer_130sp.toml --only lock,design,bench --out build/pd_analyzer_130sp/ci_signoff
	$(MAKE) --no-print-directory GRADE=130sp revision-bench
	$(MAKE) --no-print-directory revision-cones revision-cones-bad

ci-sp-flow:
	$(MAKE) --no-print-directory GRADE=130sp ci-flow ci-equivalence check-floorplan

# pd_analyzer_130ar, release 1.4 in a smaller outline: the same steps as
# release 1.4's, with the register cones compared against release 1.4's RTL,
# and the early sign-off run on its new placement
.PHONY: ci-ar-signoff-rtl ci-ar-flow

ci-ar-signoff-rtl:
	test -f build/pd_analyzer_130ar/src/applied || $(MAKE) --no-print-directory GRADE=130ar eco-src
	signoff run signoff/pd_analyzer_130ar.toml --only lock,design,bench --out build/pd_analyzer_130ar/ci_signoff
	$(MAKE) --no-print-directory GRADE=130ar revision-bench
	$(MAKE) --no-print-directory revision-cones-ar revision-cones-ar-bad

ci-ar-flow:
	$(MAKE) --no-print-directory GRADE=130ar ci-flow ci-equivalence check-floorplan
	signoff run signoff/pd_analyzer_130ar.toml --early build/pd_analyzer_130ar/place/pd_analyzer.def

# pd_analyzer_130sq, release 1.5 in a square outline: the same steps as
# release 1.5's, with the register cones compared against release 1.5's RTL
# and a bad value that differs in a third bit, and the floorplan check with
# its closed-rows case on the new arrangement
.PHONY: ci-sq-signoff-rtl ci-sq-flow

ci-sq-signoff-rtl:
	test -f build/pd_analyzer_130sq/src/applied || $(MAKE) --no-print-directory GRADE=130sq eco-src
	signoff run signoff/pd_analyzer_130sq.toml --only lock,design,bench --out build/pd_analyzer_130sq/ci_signoff
	$(MAKE) --no-print-directory GRADE=130sq revision-bench
	$(MAKE) --no-print-directory revision-cones-sq revision-cones-sq-bad

ci-sq-flow:
	$(MAKE) --no-print-directory GRADE=130sq ci-flow ci-equivalence check-floorplan
	signoff run signoff/pd_analyzer_130sq.toml --early build/pd_analyzer_130sq/place/pd_analyzer.def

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

# pd_analyzer_130sq_metal, release 1.6 changed in metal: its lock, design
# and bench checks, the REVISION bench file on its RTL and the cone
# comparison with release 1.6. Its layout is release 1.6's with the change
# drawn, which the flow check of release 1.6 stands for.
.PHONY: ci-metal-signoff-rtl ci-holdoff
ci-metal-signoff-rtl:
	test -f build/pd_analyzer_130sq_metal/src/applied || $(MAKE) --no-print-directory GRADE=130sq_metal eco-src
	signoff run signoff/pd_analyzer_130sq_metal.toml --only lock,design,bench --out build/pd_analyzer_130sq_metal/ci_signoff
	$(MAKE) --no-print-directory GRADE=130sq_metal revision-bench
	$(MAKE) --no-print-directory revision-cones-metal revision-cones-metal-bad

# Detector hold-off after truncated and ordinary pulses, on the release RTL
ci-holdoff:
	$(MAKE) --no-print-directory holdoff-bench holdoff-bench-bad
