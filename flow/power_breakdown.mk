# Power breakdown of two signed-off layouts, side by side in energy over
# their workload windows: make power-breakdown [BREAKDOWN_BASE=DIR]
# [BREAKDOWN_GRADE=DIR] [BREAKDOWN_DIR=DIR], where the DIRs are sign-off
# output folders (signoff run --out) with their power check run. Two extra
# power runs a layout, side by side, give the clock class and the valid
# class (flow/power_breakdown.py).

BREAKDOWN_BASE ?= build/signoff/pd_analyzer_eco
BREAKDOWN_GRADE ?= build/signoff/pd_analyzer_130
BREAKDOWN_DIR ?= build/power_breakdown
BREAKDOWN_LIB = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# $(call breakdown_run,SIDE,SIGNOFF_DIR,KIND,ZERO_LIST)
define breakdown_run
	LIBS="$(BREAKDOWN_LIB) $(wildcard $(2)/power/macro*.lib)" ODB=$(2)/layout/final.odb \
	  SPEF=$(2)/parasitics/typ_1p20V_25C.spef PORTS_SDC=$(2)/power/ports.sdc ACTIVITY=$(2)/activity/activity.tcl \
	  ZERO_PINS=$(BREAKDOWN_DIR)/$(4) OUT=$(BREAKDOWN_DIR)/$(1)_$(3).tsv \
	  openroad -no_init -no_splash -threads 1 -exit -log $(BREAKDOWN_DIR)/$(1)_$(3).log flow/power_breakdown.tcl >/dev/null \
	  && grep -q "BREAKDOWN RUN FINISHED" $(BREAKDOWN_DIR)/$(1)_$(3).log
endef

.PHONY: power-breakdown
power-breakdown:
	rm -rf $(BREAKDOWN_DIR) && mkdir -p $(BREAKDOWN_DIR)
	python3 flow/power_breakdown.py prepare --base-netlist $(BREAKDOWN_BASE)/layout/final.v \
	  --base-activity $(BREAKDOWN_BASE)/activity/activity.tcl --grade-netlist $(BREAKDOWN_GRADE)/layout/final.v \
	  --grade-activity $(BREAKDOWN_GRADE)/activity/activity.tcl --out $(BREAKDOWN_DIR)
	( $(call breakdown_run,base,$(BREAKDOWN_BASE),clock,base_off_clock.txt) ) & b1=$$!; \
	( $(call breakdown_run,base,$(BREAKDOWN_BASE),novalid,base_valid.txt) ) & b2=$$!; \
	( $(call breakdown_run,grade,$(BREAKDOWN_GRADE),clock,grade_off_clock.txt) ) & g1=$$!; \
	( $(call breakdown_run,grade,$(BREAKDOWN_GRADE),novalid,grade_valid.txt) ) & g2=$$!; \
	status=0; for job in $$b1 $$b2 $$g1 $$g2; do wait $$job || status=1; done; \
	test $$status -eq 0 || { tail -n 5 $(BREAKDOWN_DIR)/*.log; exit 1; }
	python3 flow/power_breakdown.py report --base-signoff $(BREAKDOWN_BASE) --grade-signoff $(BREAKDOWN_GRADE) \
	  --runs $(BREAKDOWN_DIR) --lef $(SC_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --out $(BREAKDOWN_DIR)/power_breakdown.txt

# Sizing the tree builder's buffers down on a copy of the grade's routed
# layout (flow/tree_resize.py): sign-off's power run repeated with the
# cells swapped on the layout's typical SPEF and annotated activity, and the
# clock report at the slow corner on a DEF copy with the same swaps and the
# layout's max-RC SPEF. make tree-resize-judge [RESIZE_SIGNOFF=DIR]
# [RESIZE_FINAL=DIR] [RESIZE_DIR=DIR]
RESIZE_SIGNOFF ?= build/signoff/pd_analyzer_130
RESIZE_FINAL ?= build/pd_analyzer_130/final
RESIZE_DIR ?= build/tree_resize
RESIZE_VARIANTS := step buf4

.PHONY: tree-resize-judge
tree-resize-judge:
	rm -rf $(RESIZE_DIR) && mkdir -p $(RESIZE_DIR) && : >$(RESIZE_DIR)/none.txt
	python3 flow/tree_resize.py lists --instances $(RESIZE_SIGNOFF)/power/instances.tsv --out $(RESIZE_DIR)
	status=0; pids=; for variant in $(RESIZE_VARIANTS); do \
	  ( LIBS="$(BREAKDOWN_LIB) $(wildcard $(RESIZE_SIGNOFF)/power/macro*.lib)" ODB=$(RESIZE_SIGNOFF)/layout/final.odb \
	    SPEF=$(RESIZE_SIGNOFF)/parasitics/typ_1p20V_25C.spef PORTS_SDC=$(RESIZE_SIGNOFF)/power/ports.sdc \
	    ACTIVITY=$(RESIZE_SIGNOFF)/activity/activity.tcl ZERO_PINS=$(RESIZE_DIR)/none.txt SWAP_CELLS=$(RESIZE_DIR)/swap_$$variant.txt \
	    OUT=$(RESIZE_DIR)/power_$$variant.tsv openroad -no_init -no_splash -threads 1 -exit -log $(RESIZE_DIR)/power_$$variant.log \
	    flow/power_breakdown.tcl >/dev/null && grep -q "BREAKDOWN RUN FINISHED" $(RESIZE_DIR)/power_$$variant.log ) & pids="$$pids $$!"; \
	  ( python3 flow/tree_resize.py def --def $(RESIZE_FINAL)/$(DESIGN).def --swaps $(RESIZE_DIR)/swap_$$variant.txt \
	    --output $(RESIZE_DIR)/$$variant.def && \
	    $(PYTHON) scripts/clock_report.py --corner slow --def $(RESIZE_DIR)/$$variant.def --spef $(RESIZE_FINAL)/$(DESIGN)_slow.spef \
	    --sdc $(SDC_FILE) --lef $(CHECK_LEFS) --lib $(LIB_SLOW) $(MACRO_LIBS_SLOW) --taps $(CLOCK_TAPS) \
	    --leaves $(RESIZE_DIR)/leaves_$$variant.tsv --report $(RESIZE_DIR)/clock_$$variant.txt >$(RESIZE_DIR)/clock_$$variant.log 2>&1; \
	    grep -q '^FIGURE clock_insertion_mean_ns' $(RESIZE_DIR)/clock_$$variant.txt ) & pids="$$pids $$!"; \
	done; for job in $$pids; do wait $$job || status=1; done; test $$status -eq 0
	@for variant in $(RESIZE_VARIANTS); do \
	  awk -F'\t' -v v=$$variant 'NR > 1 {total += $$6} END {printf "%s: power %.3f mW\n", v, total * 1e3}' $(RESIZE_DIR)/power_$$variant.tsv; \
	  grep -A 9 '^Summary' $(RESIZE_DIR)/clock_$$variant.txt; done
