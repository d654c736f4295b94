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
