# Continuous integration steps, included by the Makefile

PLACED_DEF ?= build/pd_analyzer/place/pd_analyzer.def
CI_STEPS := check-verdict-bad ci-signoff-rtl ci-flow ci-equivalence ci-signoff-early check-floorplan ci-eco-signoff-rtl ci-eco-equivalence

.PHONY: ci ci-signoff-rtl ci-signoff-early ci-eco-signoff-rtl ci-eco-equivalence

# Every step runs even after a failure, so one run reports them all.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff-rtl:
	signoff run signoff/pd_analyzer.toml --only lock,design,bench,mutants,coverage

ci-signoff-early:
	test -f $(PLACED_DEF)
	signoff run signoff/pd_analyzer.toml --early $(PLACED_DEF)

# The ECO: its configuration's lock, design and bench checks on the patched
# sources, and its placed netlist against the patched RTL, which needs the
# routed layout of release 1.0 first
ci-eco-signoff-rtl:
	$(MAKE) --no-print-directory ECO=1 eco-src
	signoff run signoff/pd_analyzer_eco.toml --only lock,design,bench

ci-eco-equivalence:
	$(MAKE) --no-print-directory ECO=1 equivalence
