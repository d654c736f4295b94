# Write buffer stress testbench of the canceller in poppy, on the working tree and on 7792d93

BUILD ?= build/pd_analyzer
PDK_ROOT ?= /opt/pdk

CANCELLER_STRESS_DIR ?= $(BUILD)/canceller_stress
CANCELLER_STRESS_TAPS ?= 6 10
CANCELLER_STRESS_ARGS ?= +runs=20 +cycles=200000
CANCELLER_STRESS_PERIODIC_ARGS ?= +periodic +cycles=4000
CANCELLER_STRESS_BEFORE := 7792d93
CANCELLER_STRESS_FILES := rtl/pd_pkg.sv rtl/pd_canceller_lane.sv rtl/pd_canceller_refresh.sv \
  rtl/pd_canceller.sv rtl/pd_sram_2p_512x32.sv
CANCELLER_STRESS_MODELS := \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CANCELLER_STRESS_SIM := poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 \
  --top pd_canceller_stress_tb

canceller_stress_logs = $(foreach taps,$(CANCELLER_STRESS_TAPS),$(CANCELLER_STRESS_DIR)/$(1)_taps$(taps).log)

.PHONY: canceller-stress canceller-stress-before canceller-stress-periodic

# The RTL is copied first, so that a run reads one state of the sources.
$(CANCELLER_STRESS_DIR)/current/stamp: $(CANCELLER_STRESS_FILES)
	@mkdir -p $(@D)/rtl
	cp $(CANCELLER_STRESS_FILES) $(@D)/rtl/
	@touch $@

$(CANCELLER_STRESS_DIR)/before/stamp:
	@mkdir -p $(@D)/rtl
	for file in $(CANCELLER_STRESS_FILES); do \
	  git show $(CANCELLER_STRESS_BEFORE):$$file >$(@D)/$$file || exit 1; \
	done
	@touch $@

# $(call canceller_stress_run,RTL_DIR,DEFINES,TAPS,PLUSARGS)
# A lost write fails the buffer's assertion, which makes the simulator exit
# with 1. The bench turns the assertion off for the rest of a run after its
# first lost write, so a run is accepted when its log ends in BENCH PASS and
# holds one assertion failure for each LOST line and no other error.
define canceller_stress_run
	@mkdir -p $(@D)
	$(CANCELLER_STRESS_SIM) $(2) -G TAPS=$(3) $(addprefix $(1)/,$(CANCELLER_STRESS_FILES)) \
	  $(CANCELLER_STRESS_MODELS) tb/pd_canceller_stress_tb.sv $(4) >$@.run 2>&1; \
	status=$$?; \
	grep '^BENCH ' $@.run | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { tail -n 20 $@.run; echo "$@: no BENCH PASS (exit $$status)"; exit 1; }; \
	errors=$$(grep -c '^ERROR' $@.run); \
	asserts=$$(grep -c '^ERROR: .*pd_canceller_refresh.sv:.*immediate assertion failed' $@.run); \
	lost=$$(grep -c '^LOST ' $@.run); \
	test "$$errors" = "$$asserts" -a "$$asserts" = "$$lost" \
	  || { echo "$@: $$errors errors, $$asserts assertion failures, $$lost runs with a lost write"; exit 1; }; \
	test $$status = 0 -o $$lost != 0 || { echo "$@: exit $$status"; exit 1; }
	@mv $@.run $@
endef

$(CANCELLER_STRESS_DIR)/current_taps%.log: $(CANCELLER_STRESS_DIR)/current/stamp tb/pd_canceller_stress_tb.sv
	$(call canceller_stress_run,$(CANCELLER_STRESS_DIR)/current,,$*,$(CANCELLER_STRESS_ARGS))

$(CANCELLER_STRESS_DIR)/before_taps%.log: $(CANCELLER_STRESS_DIR)/before/stamp tb/pd_canceller_stress_tb.sv
	$(call canceller_stress_run,$(CANCELLER_STRESS_DIR)/before,-DTWO_ENTRY_BUFFER,$*,$(CANCELLER_STRESS_ARGS))

$(CANCELLER_STRESS_DIR)/current_periodic_taps%.log: $(CANCELLER_STRESS_DIR)/current/stamp tb/pd_canceller_stress_tb.sv
	$(call canceller_stress_run,$(CANCELLER_STRESS_DIR)/current,,$*,$(CANCELLER_STRESS_PERIODIC_ARGS))

$(CANCELLER_STRESS_DIR)/before_periodic_taps%.log: $(CANCELLER_STRESS_DIR)/before/stamp tb/pd_canceller_stress_tb.sv
	$(call canceller_stress_run,$(CANCELLER_STRESS_DIR)/before,-DTWO_ENTRY_BUFFER,$*,$(CANCELLER_STRESS_PERIODIC_ARGS))

# $(call canceller_stress_table,NAME,FIGURE,LOGS)
# Table of one kind of figure, and a fault of the bench's own checks fails
# the target
define canceller_stress_table
	@grep -h '^FIGURE $(2) ' $(3) | sed 's/^FIGURE $(2) //' >$(CANCELLER_STRESS_DIR)/$(1).txt
	@grep -h '^FIGURE stress_checks ' $(3)
	@cat $(CANCELLER_STRESS_DIR)/$(1).txt
	@! grep -h '^FAULT ' $(3) | head -n 20 | grep . \
	  || { echo "$@: faults of the write buffer, see $(3)"; exit 1; }
	@echo "$@: BENCH PASS, figures in $(CANCELLER_STRESS_DIR)/$(1).txt"
endef

canceller-stress: $(call canceller_stress_logs,current)
	@grep -h '^FIGURE stress_delay ' $^ | sed 's/^FIGURE stress_delay //' >$(CANCELLER_STRESS_DIR)/current_delay.txt
	$(call canceller_stress_table,current,stress,$^)

canceller-stress-before: $(call canceller_stress_logs,before)
	@grep -h '^FIGURE stress_delay ' $^ | sed 's/^FIGURE stress_delay //' >$(CANCELLER_STRESS_DIR)/before_delay.txt
	$(call canceller_stress_table,before,stress,$^)

# Flags at exactly the spacing, for every DELAY, on both sources
canceller-stress-periodic: $(call canceller_stress_logs,current_periodic) $(call canceller_stress_logs,before_periodic)
	$(call canceller_stress_table,current_periodic,stress_periodic,$(call canceller_stress_logs,current_periodic))
	$(call canceller_stress_table,before_periodic,stress_periodic,$(call canceller_stress_logs,before_periodic))
