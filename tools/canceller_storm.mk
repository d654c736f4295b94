# Edge canceller storm testbench of the whole block in poppy, on the working tree and on ec6784c

CANCELLER_STORM_DIR ?= $(BUILD)/canceller_storm
CANCELLER_STORM_BENCH := tb/pd_canceller_storm_tb.sv
CANCELLER_STORM_SIM = $(SIM_NETLIST) --top pd_canceller_storm_tb
CANCELLER_STORM_TIMEOUT := 600

# Runs as TAPS:CASE:CORE_PERIOD_NS:SEED. Case 1 is the storms against the
# write buffer, case 2 the ring reads during storms.
CANCELLER_STORM_RUNS := \
  6:1:7.692:11 6:1:8.696:12 10:1:7.692:13 10:1:8.696:14 \
  6:2:7.692:21 6:2:8.0:22 6:2:8.696:23 10:2:7.692:24 10:2:8.0:25 10:2:8.696:26

# The bench's own lint, with the warnings of the RTL and the kit's models
# turned off as in the canceller bench
CANCELLER_STORM_LINT := verilator --lint-only --timing -Wall -Wno-UNUSEDPARAM -Wno-SPECIFYIGN \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module pd_canceller_storm_tb

# $(call canceller_storm_lint,RTL,DIR)
define canceller_storm_lint
	@mkdir -p $(2)
	@{ echo '`verilator_config'; for file in $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(1); do \
	  echo "lint_off -file \"$$file\""; done; } >$(2)/lint.vlt
	$(CANCELLER_STORM_LINT) $(2)/lint.vlt $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(1) $(CANCELLER_STORM_BENCH) \
	  >$(2)/lint.log 2>&1 \
	  || { grep -e '%Warning' -e '%Error' $(2)/lint.log | head -n 20; echo "$@: lint failed, see $(2)/lint.log"; exit 1; }
endef

# $(call canceller_storm_run,RTL,LOG)
# One run with the shell variables taps, case, period and seed. It leaves
# the exit status in code, the last BENCH line in bench, the counts of
# ERROR lines and of failed immediate assertions (all, and those of the
# write buffer in pd_canceller_refresh.sv) in errors, asserts and buffer,
# and prints one line with the run's figures. A time-out exits with 124.
canceller_storm_run = timeout $(CANCELLER_STORM_TIMEOUT) $(CANCELLER_STORM_SIM) -G TAPS=$$taps $(1) $(CANCELLER_STORM_BENCH) \
    +case=$$case +core_period=$$period +seed=$$seed >$(2) 2>&1; \
  code=$$?; \
  bench=$$(grep '^BENCH ' $(2) | tail -n 1); \
  errors=$$(grep -c '^ERROR' $(2)); \
  asserts=$$(grep -c '^ERROR: .*immediate assertion failed' $(2)); \
  buffer=$$(grep -c '^ERROR: [^ ]*pd_canceller_refresh\.sv:[0-9]*: .*immediate assertion failed' $(2)); \
  figures=$$(sed -n 's/^FIGURE //p' $(2) | paste -sd '|' - | sed 's/|/, /g'); \
  echo "$@: case $$case, TAPS $$taps, clk_core $$period ns: $${bench:-no BENCH line}, exit $$code, $$errors ERROR lines, $$asserts failed assertions ($$buffer of the write buffer); $$figures"

.PHONY: canceller-storm canceller-storm-before

# Every run must end in BENCH PASS, exit 0 and print no ERROR line.
canceller-storm: $(RTL_FILES) $(CANCELLER_STORM_BENCH)
	$(call canceller_storm_lint,$(RTL_FILES),$(CANCELLER_STORM_DIR)/current)
	@status=0; failed=0; \
	for run in $(CANCELLER_STORM_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); taps=$$1; case=$$2; period=$$3; seed=$$4; \
	  log=$(CANCELLER_STORM_DIR)/current/case$${case}_taps$${taps}_$${period}.log; \
	  $(call canceller_storm_run,$(RTL_FILES),$$log); \
	  if [ $$code != 0 ] || [ "$$bench" != "BENCH PASS" ] || [ $$errors != 0 ]; then \
	    grep -e '^ERROR' -e '^BENCH' $$log | head -n 8; status=1; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$@: $$failed of $(words $(CANCELLER_STORM_RUNS)) runs failed, logs in $(CANCELLER_STORM_DIR)/current"; \
	exit $$status

# The RTL of ec6784c, with the patches that RTL_FILES takes in this build
# folder, applied the same way
CANCELLER_STORM_BEFORE := ec6784c
CANCELLER_STORM_BEFORE_SRC := $(CANCELLER_STORM_DIR)/before/src
CANCELLER_STORM_PATCHES := $(if $(ECO)$(GRADE),$(ECO_PATCHES))

$(CANCELLER_STORM_BEFORE_SRC)/files.txt: $(CANCELLER_STORM_PATCHES)
	rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/tb
	for file in $$(git ls-tree --name-only $(CANCELLER_STORM_BEFORE) rtl/) tb/$(DESIGN)_tb.sv; do \
	  git show $(CANCELLER_STORM_BEFORE):$$file >$(@D)/$$file || exit 1; \
	done
	cd $(@D) && for patch in $(abspath $(CANCELLER_STORM_PATCHES)); do patch -p1 -s --no-backup-if-mismatch <$$patch || exit 1; done
	cd $(@D) && { echo rtl/pd_pkg.sv; ls rtl/*.sv | grep -vx rtl/pd_pkg.sv; } | sed 's|^|$(@D)/|' >$(@F)

# The bench must catch both faults of ec6784c at least once: a write
# dropped by the buffer in case 1, seen as its assertion, and a ring read
# over 12 ring_clk cycles in case 2, seen as a BENCH FAIL of ring_access.
canceller-storm-before: $(CANCELLER_STORM_BEFORE_SRC)/files.txt $(CANCELLER_STORM_BENCH)
	@mkdir -p $(CANCELLER_STORM_DIR)/before
	@rtl="$$(cat $(CANCELLER_STORM_BEFORE_SRC)/files.txt)"; dropped=0; slow=0; \
	for run in $(CANCELLER_STORM_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); taps=$$1; case=$$2; period=$$3; seed=$$4; \
	  log=$(CANCELLER_STORM_DIR)/before/case$${case}_taps$${taps}_$${period}.log; \
	  $(call canceller_storm_run,$$rtl,$$log); \
	  if [ $$case = 1 ] && [ -n "$$bench" ] && [ $$buffer != 0 ]; then dropped=$$((dropped + 1)); fi; \
	  if [ $$case = 2 ] && echo "$$bench" | grep '^BENCH FAIL' | grep -qw ring_access; then slow=$$((slow + 1)); fi; \
	done; \
	echo "$@: on $(CANCELLER_STORM_BEFORE), $$dropped case 1 runs with a dropped write and $$slow case 2 runs with a read over 12 ring_clk cycles, logs in $(CANCELLER_STORM_DIR)/before"; \
	[ $$dropped != 0 ] && [ $$slow != 0 ] \
	  || { echo "$@: the bench missed a fault of $(CANCELLER_STORM_BEFORE)"; exit 1; }
