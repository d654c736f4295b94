# Edge canceller testbench of the whole block in poppy at each TAPS, with a Verilator lint

CANCELLER_BENCH_DIR ?= $(BUILD)/canceller_bench
CANCELLER_TAPS := 6 10
CANCELLER_SIM = $(SIM_NETLIST) --top pd_canceller_tb

# The lint is the bench's own. A configuration file turns the warnings off
# in the RTL and the kit's models, which other checks cover, and the kit's
# specify blocks warn before that file takes effect.
CANCELLER_LINT := verilator --lint-only --timing -Wall -Wno-UNUSEDPARAM -Wno-SPECIFYIGN \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module pd_canceller_tb

# $(call canceller_lint,RTL,DIR)
define canceller_lint
	@mkdir -p $(2)
	@{ echo '`verilator_config'; for file in $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(1); do \
	  echo "lint_off -file \"$$file\""; done; } >$(2)/lint.vlt
	$(CANCELLER_LINT) $(2)/lint.vlt $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(1) tb/pd_canceller_tb.sv \
	  >$(2)/lint.log 2>&1 \
	  || { grep -e '%Warning' -e '%Error' $(2)/lint.log | head -n 20; echo "$@: lint failed, see $(2)/lint.log"; exit 1; }
endef

# $(call canceller_run,RTL,TAPS,LOG): a shell test that passes only when the
# run exits 0 and its last BENCH line is BENCH PASS
canceller_run = $(CANCELLER_SIM) -G TAPS=$(2) $(1) tb/pd_canceller_tb.sv >$(3) 2>&1 \
  && grep '^BENCH ' $(3) | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: canceller-bench canceller-bench-bad

# Both TAPS run, one after the other, even where the first fails.
canceller-bench: $(RTL_FILES) tb/pd_canceller_tb.sv
	$(call canceller_lint,$(RTL_FILES),$(CANCELLER_BENCH_DIR))
	@status=0; for taps in $(CANCELLER_TAPS); do \
	  log=$(CANCELLER_BENCH_DIR)/rtl_taps$$taps.log; \
	  echo "$@: TAPS $$taps in the simulator, log $$log"; \
	  if $(call canceller_run,$(RTL_FILES),$$taps,$$log); then \
	    echo "$@: BENCH PASS at TAPS $$taps, see $$log"; \
	  else \
	    grep -e '^ERROR' -e '^BENCH' $$log | tail -n 12; \
	    echo "$@: failed at TAPS $$taps, see $$log"; status=1; \
	  fi; \
	done; exit $$status

# Each bad case is a sed file that edits copies of the RTL files named on
# its '# file:' lines, and names on its '# expect:' line a case that the
# BENCH FAIL line must hold. A '# taps:' line picks the TAPS of its run.
CANCELLER_BAD_CASES := tests/cases/canceller_bad_two_entries.sed tests/cases/canceller_bad_disarmed_flag.sed \
  tests/cases/canceller_bad_window_kept.sed
CANCELLER_BAD_TAPS := 6

canceller-bench-bad: $(RTL_FILES) tb/pd_canceller_tb.sv $(CANCELLER_BAD_CASES)
	@test -n "$(strip $(CANCELLER_BAD_CASES))" \
	  || { echo "$@: CANCELLER_BAD_CASES lists no sed file, so no bad input was run"; exit 1; }
	@status=0; for case in $(CANCELLER_BAD_CASES); do \
	  dir=$(CANCELLER_BENCH_DIR)/bad/$$(basename $$case .sed); \
	  targets=$$(sed -n 's/^# file: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  taps=$$(sed -n 's/^# taps: //p' $$case); \
	  if [ -z "$$targets" ] || [ -z "$$expect" ]; then \
	    echo "$@: $$case has no '# file:' or no '# expect:' line"; status=1; continue; \
	  fi; \
	  rm -rf $$dir && mkdir -p $$dir; \
	  files=; edited=0; \
	  for source in $(RTL_FILES); do \
	    case " $$targets " in \
	      *" $$(basename $$source) "*) \
	        sed -f $$case $$source >$$dir/$$(basename $$source); \
	        cmp -s $$source $$dir/$$(basename $$source) || edited=$$((edited + 1)); \
	        files="$$files $$dir/$$(basename $$source)";; \
	      *) files="$$files $$source";; \
	    esac; \
	  done; \
	  if [ $$edited -ne $$(echo $$targets | wc -w) ]; then \
	    echo "$@: $$case left a file of '$$targets' unchanged or names one not in RTL_FILES"; status=1; continue; \
	  fi; \
	  if $(call canceller_run,$$files,$${taps:-$(CANCELLER_BAD_TAPS)},$$dir/bad.log); then \
	    echo "$@: the bench passed on $$case, see $$dir/bad.log"; status=1; \
	  elif grep '^BENCH FAIL' $$dir/bad.log | tail -n 1 | grep -qw -e "$$expect"; then \
	    echo "$@: $$case failed as expected ($$expect)"; \
	  else \
	    grep -e '^ERROR' -e '^BENCH' $$dir/bad.log | tail -n 12; \
	    echo "$@: $$case failed without '$$expect', see $$dir/bad.log"; status=1; \
	  fi; \
	done; exit $$status
