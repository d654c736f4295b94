# Write buffer and prefetch stress testbench of the canceller in poppy, on the working tree and on ec6784c

BUILD ?= build/pd_analyzer
PDK_ROOT ?= /opt/pdk

CANCELLER_STRESS_DIR ?= $(BUILD)/canceller_stress
CANCELLER_STRESS_TAPS ?= 6 10
CANCELLER_STRESS_CORE_PS ?= 7692 8696
CANCELLER_STRESS_PERIODIC_CORE_PS ?= 7400 7692 8696
CANCELLER_STRESS_ARGS ?= +runs=20 +cycles=200000
CANCELLER_STRESS_PERIODIC_ARGS ?= +periodic +cycles=4000
CANCELLER_STRESS_BEFORE := ec6784c
CANCELLER_STRESS_FILES := rtl/pd_pkg.sv rtl/pd_canceller_lane.sv rtl/pd_canceller_refresh.sv \
  rtl/pd_canceller.sv rtl/pd_clock_gate.sv rtl/pd_sram_2p_512x32.sv
CANCELLER_STRESS_MODELS := \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CANCELLER_STRESS_SIM := poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --threads 1 --build-threads 1 \
  --top pd_canceller_stress_tb

# Logs are named NAME_tapsTAPS_corePERIOD.log, the period in ps
canceller_stress_logs = $(foreach taps,$(CANCELLER_STRESS_TAPS),$(foreach period,$(2), \
  $(CANCELLER_STRESS_DIR)/$(1)_taps$(taps)_core$(period).log))
canceller_stress_taps = $(word 1,$(subst _core, ,$(1)))
canceller_stress_period = $(word 2,$(subst _core, ,$(1)))

.PHONY: canceller-stress canceller-stress-before canceller-stress-periodic canceller-stress-ring \
  canceller-stress-bad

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

# $(call canceller_stress_run,RTL_DIR,DEFINES,TAPS,PLUSARGS,VERDICT)
# A lost write fails the buffer's assertion, which makes the simulator exit
# with 1. The bench turns the assertion off for the rest of a run after its
# first lost write, so a run is accepted when its log ends in the BENCH line
# of VERDICT and holds one assertion failure for each LOST line and no other
# error.
define canceller_stress_run
	@mkdir -p $(@D)
	$(CANCELLER_STRESS_SIM) $(2) -G TAPS=$(3) $(addprefix $(1)/,$(CANCELLER_STRESS_FILES)) \
	  $(CANCELLER_STRESS_MODELS) tb/pd_canceller_stress_tb.sv $(4) >$@.run 2>&1; \
	status=$$?; \
	grep '^BENCH ' $@.run | tail -n 1 | grep -q '^BENCH $(5)' \
	  || { tail -n 20 $@.run; echo "$@: no BENCH $(5) (exit $$status)"; exit 1; }; \
	errors=$$(grep -c '^ERROR' $@.run); \
	asserts=$$(grep -c '^ERROR: .*pd_canceller_refresh.sv:.*immediate assertion failed' $@.run); \
	lost=$$(grep -c '^LOST ' $@.run); \
	test "$$errors" = "$$asserts" -a "$$asserts" = "$$lost" \
	  || { echo "$@: $$errors errors, $$asserts assertion failures, $$lost runs with a lost write"; exit 1; }; \
	test $$status = 0 -o $$lost != 0 || { echo "$@: exit $$status"; exit 1; }
	@mv $@.run $@
endef

$(CANCELLER_STRESS_DIR)/current_taps%.log: $(CANCELLER_STRESS_DIR)/current/stamp tb/pd_canceller_stress_tb.sv
	$(call canceller_stress_run,$(CANCELLER_STRESS_DIR)/current,,$(call canceller_stress_taps,$*), \
	  $(CANCELLER_STRESS_ARGS) +core_ps=$(call canceller_stress_period,$*),PASS)

# Release 1.8 writes on odd cycles ahead of ring reads, has no merge, and
# has no scan_en input because its write buffer has no clock gate
CANCELLER_STRESS_BEFORE_DEFINES := -DODD_CYCLE_WRITES -DCANCELLER_WITHOUT_SCAN_EN

$(CANCELLER_STRESS_DIR)/before_taps%.log: $(CANCELLER_STRESS_DIR)/before/stamp tb/pd_canceller_stress_tb.sv
	$(call canceller_stress_run,$(CANCELLER_STRESS_DIR)/before,$(CANCELLER_STRESS_BEFORE_DEFINES),$(call canceller_stress_taps,$*), \
	  $(CANCELLER_STRESS_ARGS) +core_ps=$(call canceller_stress_period,$*),PASS)

$(CANCELLER_STRESS_DIR)/current_ring_taps%.log: $(CANCELLER_STRESS_DIR)/current/stamp tb/pd_canceller_stress_tb.sv
	$(call canceller_stress_run,$(CANCELLER_STRESS_DIR)/current,,$(call canceller_stress_taps,$*), \
	  $(CANCELLER_STRESS_ARGS) +ring_frame +core_ps=$(call canceller_stress_period,$*),PASS)

$(CANCELLER_STRESS_DIR)/current_periodic_taps%.log: $(CANCELLER_STRESS_DIR)/current/stamp tb/pd_canceller_stress_tb.sv
	$(call canceller_stress_run,$(CANCELLER_STRESS_DIR)/current,,$(call canceller_stress_taps,$*), \
	  $(CANCELLER_STRESS_PERIODIC_ARGS) +core_ps=$(call canceller_stress_period,$*),PASS)

$(CANCELLER_STRESS_DIR)/before_periodic_taps%.log: $(CANCELLER_STRESS_DIR)/before/stamp tb/pd_canceller_stress_tb.sv
	$(call canceller_stress_run,$(CANCELLER_STRESS_DIR)/before,$(CANCELLER_STRESS_BEFORE_DEFINES),$(call canceller_stress_taps,$*), \
	  $(CANCELLER_STRESS_PERIODIC_ARGS) +core_ps=$(call canceller_stress_period,$*),PASS)

# $(call canceller_stress_table,NAME,FIGURE,LOGS)
# Table of one kind of figure, and a fault of the bench's own checks fails
# the target
define canceller_stress_table
	@grep -h '^FIGURE $(2) ' $(3) | sed 's/^FIGURE $(2) //' >$(CANCELLER_STRESS_DIR)/$(1).txt
	@grep -h '^FIGURE stress_checks ' $(3)
	@cat $(CANCELLER_STRESS_DIR)/$(1).txt
	@! grep -h '^FAULT ' $(3) | head -n 20 | grep . \
	  || { echo "$@: faults of the write buffer or prefetch, see $(3)"; exit 1; }
	@echo "$@: BENCH PASS, figures in $(CANCELLER_STRESS_DIR)/$(1).txt"
endef

canceller-stress: $(call canceller_stress_logs,current,$(CANCELLER_STRESS_CORE_PS))
	@grep -h '^FIGURE stress_delay ' $^ | sed 's/^FIGURE stress_delay //' >$(CANCELLER_STRESS_DIR)/current_delay.txt
	$(call canceller_stress_table,current,stress,$^)

canceller-stress-before: $(call canceller_stress_logs,before,$(CANCELLER_STRESS_CORE_PS))
	@grep -h '^FIGURE stress_delay ' $^ | sed 's/^FIGURE stress_delay //' >$(CANCELLER_STRESS_DIR)/before_delay.txt
	$(call canceller_stress_table,before,stress,$^)

# The random sweep with ring reads no closer than the ring can send them
canceller-stress-ring: $(call canceller_stress_logs,current_ring,$(CANCELLER_STRESS_CORE_PS))
	@grep -h '^FIGURE stress_delay ' $^ | sed 's/^FIGURE stress_delay //' >$(CANCELLER_STRESS_DIR)/current_ring_delay.txt
	$(call canceller_stress_table,current_ring,stress,$^)

# Flags at exactly the spacing, for every DELAY, on both sources
canceller-stress-periodic: $(call canceller_stress_logs,current_periodic,$(CANCELLER_STRESS_PERIODIC_CORE_PS)) \
  $(call canceller_stress_logs,before_periodic,$(CANCELLER_STRESS_PERIODIC_CORE_PS))
	$(call canceller_stress_table,current_periodic,stress_periodic, \
	  $(call canceller_stress_logs,current_periodic,$(CANCELLER_STRESS_PERIODIC_CORE_PS)))
	$(call canceller_stress_table,before_periodic,stress_periodic, \
	  $(call canceller_stress_logs,before_periodic,$(CANCELLER_STRESS_PERIODIC_CORE_PS)))

# Bad input: the prefetch check must see a stale word at a select when word
# f is read two pairs later than the RTL reads it. Windows of spacing 160 at
# full rate run back to back, so every word is needed on time.
CANCELLER_STRESS_BAD := tests/cases/canceller_late_fetch.sed
CANCELLER_STRESS_BAD_ARGS := +periodic +spacing=160 +rate=0 +delay=0 +cycles=4000

$(CANCELLER_STRESS_DIR)/late_fetch/stamp: $(CANCELLER_STRESS_FILES) $(CANCELLER_STRESS_BAD)
	@mkdir -p $(@D)/rtl
	cp $(CANCELLER_STRESS_FILES) $(@D)/rtl/
	@targets=$$(sed -n 's/^# file: //p' $(CANCELLER_STRESS_BAD)); \
	test -n "$$targets" || { echo "$@: $(CANCELLER_STRESS_BAD) names no file"; exit 1; }; \
	for file in $$targets; do \
	  sed -f $(CANCELLER_STRESS_BAD) rtl/$$file >$(@D)/rtl/$$file || exit 1; \
	  ! cmp -s rtl/$$file $(@D)/rtl/$$file || { echo "$@: $(CANCELLER_STRESS_BAD) left $$file unchanged"; exit 1; }; \
	done
	@touch $@

$(CANCELLER_STRESS_DIR)/late_fetch_taps6_core7692.log: $(CANCELLER_STRESS_DIR)/late_fetch/stamp tb/pd_canceller_stress_tb.sv
	$(call canceller_stress_run,$(CANCELLER_STRESS_DIR)/late_fetch,,6,$(CANCELLER_STRESS_BAD_ARGS),FAIL)

# Second bad input: the write buffer without its block, so that port B can
# write the word that port A reads in the same cycle. Random flags with the
# same type often repeated make windows of one type meet.
CANCELLER_STRESS_NO_BLOCK := tests/cases/canceller_no_block.sed
CANCELLER_STRESS_NO_BLOCK_ARGS := +runs=4 +cycles=20000 +spacing=32 +rate=1

$(CANCELLER_STRESS_DIR)/no_block/stamp: $(CANCELLER_STRESS_FILES) $(CANCELLER_STRESS_NO_BLOCK)
	@mkdir -p $(@D)/rtl
	cp $(CANCELLER_STRESS_FILES) $(@D)/rtl/
	@targets=$$(sed -n 's/^# file: //p' $(CANCELLER_STRESS_NO_BLOCK)); \
	test -n "$$targets" || { echo "$@: $(CANCELLER_STRESS_NO_BLOCK) names no file"; exit 1; }; \
	for file in $$targets; do \
	  sed -f $(CANCELLER_STRESS_NO_BLOCK) rtl/$$file >$(@D)/rtl/$$file || exit 1; \
	  ! cmp -s rtl/$$file $(@D)/rtl/$$file || { echo "$@: $(CANCELLER_STRESS_NO_BLOCK) left $$file unchanged"; exit 1; }; \
	done
	@touch $@

$(CANCELLER_STRESS_DIR)/no_block_taps6_core7692.log: $(CANCELLER_STRESS_DIR)/no_block/stamp tb/pd_canceller_stress_tb.sv
	$(call canceller_stress_run,$(CANCELLER_STRESS_DIR)/no_block,,6,$(CANCELLER_STRESS_NO_BLOCK_ARGS),FAIL)

canceller-stress-bad: $(CANCELLER_STRESS_DIR)/late_fetch_taps6_core7692.log $(CANCELLER_STRESS_DIR)/no_block_taps6_core7692.log
	@grep -h '^FIGURE stress_checks ' $(CANCELLER_STRESS_DIR)/late_fetch_taps6_core7692.log
	@grep -h '^FAULT select ' $(CANCELLER_STRESS_DIR)/late_fetch_taps6_core7692.log | head -n 4
	@faults=$$(sed -n 's/^FIGURE stress_checks .* select_faults=\([0-9]*\) .*/\1/p' $(CANCELLER_STRESS_DIR)/late_fetch_taps6_core7692.log); \
	test -n "$$faults" && test "$$faults" -gt 0 \
	  || { echo "$@: no select faults on $(CANCELLER_STRESS_BAD), see $(CANCELLER_STRESS_DIR)/late_fetch_taps6_core7692.log"; exit 1; }; \
	echo "$@: $(CANCELLER_STRESS_BAD) failed as expected ($$faults select faults)"
	@grep -h '^FIGURE stress_checks ' $(CANCELLER_STRESS_DIR)/no_block_taps6_core7692.log
	@faults=$$(sed -n 's/^FIGURE stress_checks .* collision_faults=\([0-9]*\) .*/\1/p' $(CANCELLER_STRESS_DIR)/no_block_taps6_core7692.log); \
	test -n "$$faults" && test "$$faults" -gt 0 \
	  || { echo "$@: no collision faults on $(CANCELLER_STRESS_NO_BLOCK), see $(CANCELLER_STRESS_DIR)/no_block_taps6_core7692.log"; exit 1; }; \
	echo "$@: $(CANCELLER_STRESS_NO_BLOCK) failed as expected ($$faults collision faults)"
