# Hold-off testbench of the pulse detector in poppy, with a Verilator lint

HOLDOFF_BENCH_DIR ?= $(BUILD)/holdoff_bench
HOLDOFF_BAD_CASE := tests/cases/holdoff_bad_q4.sed
HOLDOFF_RTL = $(filter %/pd_pkg.sv %/pd_detector.sv,$(RTL_FILES))
HOLDOFF_SIM := poppy sim --timescale 1ns/1ps --threads 4 --top pd_holdoff_tb

# The package holds the whole block's constants, and the detector uses one.
HOLDOFF_LINT := verilator --lint-only --timing -Wall -Wno-UNUSEDPARAM --timescale 1ns/1ps \
  --top-module pd_holdoff_tb

.PHONY: holdoff-bench holdoff-bench-bad

holdoff-bench: $(HOLDOFF_RTL) tb/pd_holdoff_tb.sv
	@mkdir -p $(HOLDOFF_BENCH_DIR)
	@test -n "$(filter %/pd_detector.sv,$(HOLDOFF_RTL))" || { echo "$@: no pd_detector.sv in RTL_FILES"; exit 1; }
	$(HOLDOFF_LINT) $(HOLDOFF_RTL) tb/pd_holdoff_tb.sv >$(HOLDOFF_BENCH_DIR)/lint.log 2>&1 \
	  || { grep -e '%Warning' -e '%Error' $(HOLDOFF_BENCH_DIR)/lint.log | head -n 20; echo "$@: lint failed, see $(HOLDOFF_BENCH_DIR)/lint.log"; exit 1; }
	$(HOLDOFF_SIM) $(HOLDOFF_RTL) tb/pd_holdoff_tb.sv >$(HOLDOFF_BENCH_DIR)/rtl.log 2>&1 \
	  || { grep -e '^ERROR' -e '^BENCH' $(HOLDOFF_BENCH_DIR)/rtl.log | tail -n 20; echo "$@: failed, see $(HOLDOFF_BENCH_DIR)/rtl.log"; exit 1; }
	@grep '^BENCH ' $(HOLDOFF_BENCH_DIR)/rtl.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { tail -n 20 $(HOLDOFF_BENCH_DIR)/rtl.log; echo "$@: no BENCH PASS in $(HOLDOFF_BENCH_DIR)/rtl.log"; exit 1; }
	@echo "$@: BENCH PASS, see $(HOLDOFF_BENCH_DIR)/rtl.log"

# The bad case edits a copy of the detector and names the miss that the
# bench must report in its BENCH FAIL line.
holdoff-bench-bad: $(HOLDOFF_RTL) tb/pd_holdoff_tb.sv $(HOLDOFF_BAD_CASE)
	@mkdir -p $(HOLDOFF_BENCH_DIR)/bad
	sed -f $(HOLDOFF_BAD_CASE) $(filter %/pd_detector.sv,$(HOLDOFF_RTL)) >$(HOLDOFF_BENCH_DIR)/bad/pd_detector.sv
	@! cmp -s $(filter %/pd_detector.sv,$(HOLDOFF_RTL)) $(HOLDOFF_BENCH_DIR)/bad/pd_detector.sv \
	  || { echo "$@: $(HOLDOFF_BAD_CASE) changed nothing"; exit 1; }
	@expect=$$(sed -n 's/^# expect: //p' $(HOLDOFF_BAD_CASE)); \
	test -n "$$expect" || { echo "$@: no expect line in $(HOLDOFF_BAD_CASE)"; exit 1; }; \
	if $(HOLDOFF_SIM) $(filter %/pd_pkg.sv,$(HOLDOFF_RTL)) $(HOLDOFF_BENCH_DIR)/bad/pd_detector.sv tb/pd_holdoff_tb.sv \
	  >$(HOLDOFF_BENCH_DIR)/bad/bad.log 2>&1; then \
	  echo "$@: the bench passed on a bad input, see $(HOLDOFF_BENCH_DIR)/bad/bad.log"; exit 1; \
	fi; \
	grep -F "BENCH FAIL" $(HOLDOFF_BENCH_DIR)/bad/bad.log | grep -qF "$$expect" \
	  || { tail -n 20 $(HOLDOFF_BENCH_DIR)/bad/bad.log; echo "$@: failed without '$$expect'"; exit 1; }; \
	echo "$@: failed as expected ($$expect)"
