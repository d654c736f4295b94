# Template distance bench of the edge canceller in poppy, with a Verilator lint

CANCELLER_DISTANCE_DIR ?= $(BUILD)/canceller_distance
CANCELLER_DISTANCE_TAPS := 6 10
CANCELLER_DISTANCE_RTL = $(filter %/pd_pkg.sv %/pd_canceller.sv %/pd_canceller_lane.sv \
  %/pd_canceller_refresh.sv %/pd_sram_2p_512x32.sv,$(RTL_FILES))
CANCELLER_DISTANCE_MODELS = $(filter %/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  %/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v,$(SIM_SRAM_MODELS))
CANCELLER_DISTANCE_FILES = $(CANCELLER_DISTANCE_RTL) $(CANCELLER_DISTANCE_MODELS) tb/pd_canceller_distance_tb.sv
CANCELLER_DISTANCE_SIM := poppy sim -nospecify --timescale 1ns/1ps --threads 4 --top pd_canceller_distance_tb

# The kit's SRAM model draws warnings of its own (specify block, unused
# nets), so the lint goes on past warnings and fails on any that names a
# file outside the kit.
CANCELLER_DISTANCE_LINT := verilator --lint-only --timing -Wall -Wno-fatal -Wno-UNUSEDPARAM --timescale 1ns/1ps \
  --top-module pd_canceller_distance_tb

.PHONY: canceller-distance

canceller-distance: $(CANCELLER_DISTANCE_RTL) tb/pd_canceller_distance_tb.sv
	@mkdir -p $(CANCELLER_DISTANCE_DIR)
	@test "$(words $(CANCELLER_DISTANCE_RTL)) $(words $(CANCELLER_DISTANCE_MODELS))" = "5 2" \
	  || { echo "$@: the canceller's sources or the two-port SRAM model are missing"; exit 1; }
	@for taps in $(CANCELLER_DISTANCE_TAPS); do \
	  log=$(CANCELLER_DISTANCE_DIR)/lint_taps$$taps.log; \
	  echo "$(CANCELLER_DISTANCE_LINT) -GTAPS=$$taps ... >$$log"; \
	  $(CANCELLER_DISTANCE_LINT) -GTAPS=$$taps $(CANCELLER_DISTANCE_FILES) >$$log 2>&1 \
	    || { grep '%Error' $$log | head -n 20; echo "$@: lint failed, see $$log"; exit 1; }; \
	  ! grep -e '^%Warning' -e '^%Error' $$log | grep -v -F '$(SIM_KIT)/' \
	    || { echo "$@: lint warnings, see $$log"; exit 1; }; \
	done
	@for taps in $(CANCELLER_DISTANCE_TAPS); do \
	  log=$(CANCELLER_DISTANCE_DIR)/rtl_taps$$taps.log; \
	  echo "$(CANCELLER_DISTANCE_SIM) -G TAPS=$$taps ... >$$log"; \
	  start=$$(date +%s); \
	  $(CANCELLER_DISTANCE_SIM) -G TAPS=$$taps $(CANCELLER_DISTANCE_FILES) >$$log 2>&1 \
	    || { grep -e '^ERROR' -e '^BENCH' $$log | tail -n 20; echo "$@: failed, see $$log"; exit 1; }; \
	  echo "TAPS $$taps: $$(( $$(date +%s) - start )) s"; \
	  grep '^BENCH ' $$log | tail -n 1 | grep -qx 'BENCH PASS' \
	    || { tail -n 20 $$log; echo "$@: no BENCH PASS at TAPS $$taps, see $$log"; exit 1; }; \
	done
	@for taps in $(CANCELLER_DISTANCE_TAPS); do grep '^FIGURE ' $(CANCELLER_DISTANCE_DIR)/rtl_taps$$taps.log; done \
	  | tee $(CANCELLER_DISTANCE_DIR)/figures.txt
	@echo "$@: BENCH PASS at TAPS $(CANCELLER_DISTANCE_TAPS), see $(CANCELLER_DISTANCE_DIR)"
