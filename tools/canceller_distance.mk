# Template distance bench of the edge canceller in poppy, with a Verilator lint

CANCELLER_DISTANCE_DIR ?= $(BUILD)/canceller_distance
CANCELLER_DISTANCE_TAPS := 6 10
CANCELLER_DISTANCE_RTL = $(filter %/pd_pkg.sv %/pd_canceller.sv %/pd_canceller_lane.sv \
  %/pd_canceller_refresh.sv %/pd_clock_gate.sv %/pd_sram_2p_512x32.sv,$(RTL_FILES))
CANCELLER_DISTANCE_MODELS = $(SIM_CELL_MODELS) $(filter %/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  %/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v,$(SIM_SRAM_MODELS))
CANCELLER_DISTANCE_BENCH := tb/pd_canceller_distance_tb.sv
CANCELLER_DISTANCE_FILES = $(CANCELLER_DISTANCE_RTL) $(CANCELLER_DISTANCE_MODELS) $(CANCELLER_DISTANCE_BENCH)
CANCELLER_DISTANCE_SIM := poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --threads 1 --top pd_canceller_distance_tb
CANCELLER_DISTANCE_TIMEOUT := 1200

# Bound under test, as plusargs. Empty runs the bench's own bound,
# LAG + max(9, 8 + DELAY). +bound_pairs=8 is one pair short and must fail.
CANCELLER_DISTANCE_BOUND ?=

# The kit's SRAM model draws warnings of its own (specify block, unused
# nets), so the lint goes on past warnings and fails on any that names a
# file outside the kit.
CANCELLER_DISTANCE_LINT := verilator --lint-only --timing -Wall -Wno-fatal -Wno-UNUSEDPARAM --timescale 1ns/1ps \
  -DFUNCTIONAL --top-module pd_canceller_distance_tb

# $(call canceller_distance_run,RTL,DIR,BOUND,DEFINES)
# Both TAPS run side by side, one simulator process each, and both are
# judged even where one fails. The figures of every run that printed them
# go to DIR/figures.txt.
define canceller_distance_run
	@mkdir -p $(2)
	@for taps in $(CANCELLER_DISTANCE_TAPS); do \
	  log=$(2)/rtl_taps$$taps.log; \
	  echo "$(CANCELLER_DISTANCE_SIM) -G TAPS=$$taps ... $(3) >$$log"; \
	  { start=$$(date +%s); \
	    timeout $(CANCELLER_DISTANCE_TIMEOUT) $(CANCELLER_DISTANCE_SIM) $(4) -G TAPS=$$taps $(1) \
	      $(CANCELLER_DISTANCE_MODELS) $(CANCELLER_DISTANCE_BENCH) $(3) >$$log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" >$$log.exit; } & \
	done; wait
	@status=0; for taps in $(CANCELLER_DISTANCE_TAPS); do \
	  log=$(2)/rtl_taps$$taps.log; \
	  set -- $$(cat $$log.exit 2>/dev/null) none none; \
	  if [ "$$1" = 0 ] && grep '^BENCH ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "$@: BENCH PASS at TAPS $$taps in $$2 s"; \
	  else \
	    grep -e '^ERROR' -e '^BENCH' $$log | head -n 12; \
	    echo "$@: failed at TAPS $$taps (exit $$1 after $$2 s), see $$log"; status=1; \
	  fi; \
	done; \
	for taps in $(CANCELLER_DISTANCE_TAPS); do grep '^FIGURE ' $(2)/rtl_taps$$taps.log; done >$(2)/figures.txt; \
	echo "$@: figures in $(2)/figures.txt"; \
	exit $$status
endef

.PHONY: canceller-distance canceller-distance-before

canceller-distance: $(CANCELLER_DISTANCE_RTL) $(CANCELLER_DISTANCE_BENCH)
	@mkdir -p $(CANCELLER_DISTANCE_DIR)
	@test "$(words $(CANCELLER_DISTANCE_RTL)) $(words $(CANCELLER_DISTANCE_MODELS))" = "6 4" \
	  || { echo "$@: the canceller's sources, the cell models or the two-port SRAM model are missing"; exit 1; }
	@for taps in $(CANCELLER_DISTANCE_TAPS); do \
	  log=$(CANCELLER_DISTANCE_DIR)/lint_taps$$taps.log; \
	  echo "$(CANCELLER_DISTANCE_LINT) -GTAPS=$$taps ... >$$log"; \
	  $(CANCELLER_DISTANCE_LINT) -GTAPS=$$taps $(CANCELLER_DISTANCE_FILES) >$$log 2>&1 \
	    || { grep '%Error' $$log | head -n 20; echo "$@: lint failed, see $$log"; exit 1; }; \
	  ! grep -e '^%Warning' -e '^%Error' $$log | grep -v -F '$(SIM_KIT)/' \
	    || { echo "$@: lint warnings, see $$log"; exit 1; }; \
	done
	$(call canceller_distance_run,$(CANCELLER_DISTANCE_RTL),$(CANCELLER_DISTANCE_DIR),$(CANCELLER_DISTANCE_BOUND))

# The canceller of ec6784c (release 1.8) fetched word f once offset 2f-3 had
# arrived and wrote refreshed words on odd cycles only. The bench measures
# its bound as LAG + max(11, 9 + DELAY), and must pass with that bound.
CANCELLER_DISTANCE_BEFORE := ec6784c
CANCELLER_DISTANCE_BEFORE_DIR = $(CANCELLER_DISTANCE_DIR)/before
CANCELLER_DISTANCE_BEFORE_RTL = $(addprefix $(CANCELLER_DISTANCE_BEFORE_DIR)/rtl/,pd_pkg.sv pd_canceller.sv \
  pd_canceller_lane.sv pd_canceller_refresh.sv pd_sram_2p_512x32.sv)
CANCELLER_DISTANCE_BEFORE_BOUND := +bound_pairs=11 +bound_flag=9

# That canceller has no scan_en input, since its write buffer has no clock gate.
CANCELLER_DISTANCE_BEFORE_DEFINES := -DCANCELLER_WITHOUT_SCAN_EN

$(CANCELLER_DISTANCE_BEFORE_RTL):
	@mkdir -p $(@D)
	git show $(CANCELLER_DISTANCE_BEFORE):rtl/$(@F) >$@.new && mv $@.new $@

canceller-distance-before: $(CANCELLER_DISTANCE_BEFORE_RTL) $(CANCELLER_DISTANCE_BENCH)
	$(call canceller_distance_run,$(CANCELLER_DISTANCE_BEFORE_RTL),$(CANCELLER_DISTANCE_BEFORE_DIR),$(CANCELLER_DISTANCE_BEFORE_BOUND),$(CANCELLER_DISTANCE_BEFORE_DEFINES))
