# Project checks of the targets that sign-off does not measure

include tools/checks_sim.mk

DESIGN ?= pd_analyzer
BUILD ?= build/$(DESIGN)
CHECKS_BUILD ?= $(BUILD)/target_checks
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# Kit
PDK_ROOT ?= /opt/pdk
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
TECH_LEF ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SC_LEF ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
MACRO_LEFS ?= $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
LIB_SLOW ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS_SLOW ?= $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
LIB_TYP ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP ?= $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
LIB_FAST ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIBS_FAST ?= $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# Design files
FINAL_DIR ?= $(BUILD)/final
FINAL_DEF ?= $(FINAL_DIR)/$(DESIGN).def
FINAL_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
FINAL_GDS ?= $(FINAL_DIR)/$(DESIGN).gds
FINAL_SPEF_SLOW ?= $(FINAL_DIR)/$(DESIGN)_slow.spef
FINAL_SPEF_TYP ?= $(FINAL_DIR)/$(DESIGN)_typ.spef
FINAL_SPEF_FAST ?= $(FINAL_DIR)/$(DESIGN)_fast.spef
UTILISATION_DEF ?= $(BUILD)/scan_swap/$(DESIGN).def
SCAN_CHAIN_FILE ?= $(BUILD)/scan_stitch/scan_chains.txt
XCHECK_NETLIST ?= $(FINAL_NETLIST)
FUNC_SDC ?= constraints/$(DESIGN).sdc
CLOCK_TAPS ?= flow/clock_taps.csv
BENCH_TOP ?= $(DESIGN)_tb
BENCH_FILES ?= rtl/pd_pkg.sv tb/$(DESIGN)_tb.sv

# Floorplan window around the planned 52% and 1.4:1
UTILISATION_MIN ?= 50
UTILISATION_MAX ?= 54
ASPECT_MIN ?= 1.3
ASPECT_MAX ?= 1.5

CASES := tests/cases/checks

# $(call expect_failure,COMMAND,LOG,PATTERN)
# A check-NAME-bad target passes when the check fails on its bad input. The
# log must also show the expected miss, so that a check which cannot run at
# all does not count as seen to fail.
define expect_failure
	@mkdir -p $(dir $(2))
	@if ( $(1) ) >$(2) 2>&1; then \
	  echo "$@: the check passed on a bad input, see $(2)"; exit 1; \
	fi
	@grep -q -e '$(3)' $(2) || { tail -n 20 $(2); echo "$@: failed without '$(3)', see $(2)"; exit 1; }
	@echo "$@: failed as expected ($(3))"
endef

.PHONY: checks checks-bad check-clock check-clock-bad check-power check-power-bad \
  check-utilisation check-utilisation-bad check-tm2 check-tm2-bad check-scan check-scan-bad \
  check-reset check-reset-bad check-views-bad

checks: check-clock check-power check-utilisation check-tm2 check-scan check-reset $(if $(SPARE_CELLS),check-spares)
checks-bad: check-clock-bad check-power-bad check-utilisation-bad check-tm2-bad check-scan-bad check-reset-bad check-views-bad \
  $(if $(SPARE_CELLS),check-spares-bad)

# Clock insertion, skew and taps
# The report runs at each corner on the final stage's SPEF of that corner,
# so the slow run reads the extraction at sign-off's max RC. Only the slow
# run is held to the limits. The typical and fast runs give the mean
# insertion that the view check compares with the timing models, and fail
# only on a fault of the design or a report that cannot run.
CLOCK_DIR = $(CHECKS_BUILD)/clock
CLOCK_SPEF_slow = $(FINAL_SPEF_SLOW)
CLOCK_SPEF_typ = $(FINAL_SPEF_TYP)
CLOCK_SPEF_fast = $(FINAL_SPEF_FAST)
CLOCK_LIBS_slow ?= $(LIB_SLOW) $(MACRO_LIBS_SLOW)
CLOCK_LIBS_typ ?= $(LIB_TYP) $(MACRO_LIBS_TYP)
CLOCK_LIBS_fast ?= $(LIB_FAST) $(MACRO_LIBS_FAST)

# $(call clock_report,CORNER)
clock_report = $(PYTHON) scripts/clock_report.py --corner $(1) $(if $(filter-out slow,$(1)),--figures-only) \
  --def $(FINAL_DEF) --spef $(CLOCK_SPEF_$(1)) --sdc $(FUNC_SDC) --lef $(CHECK_LEFS) --lib $(CLOCK_LIBS_$(1))
CLOCK_REPORT = $(call clock_report,slow)

# A slow report that misses a limit is kept, since its figures are still
# those of the layout, and check-clock then fails on its verdict.
define clock_corner
$(CLOCK_DIR)/clock_report_$(1).txt: $(FINAL_DEF) $(CLOCK_SPEF_$(1)) $(FUNC_SDC) $(CLOCK_TAPS) scripts/clock_report.py scripts/clock_report.tcl
	@mkdir -p $$(@D)
	@status=0; $$(call clock_report,$(1)) --taps $(CLOCK_TAPS) --leaves $(CLOCK_DIR)/leaves_$(1).tsv \
	  --report $$@.run >$(CLOCK_DIR)/clock_report_$(1).log 2>&1 || status=$$$$?; \
	if [ $$$$status -ne 0 ] && { [ $(1) != slow ] || ! grep -q '^FIGURE clock_insertion_mean_ns' $$@.run; }; then \
	  grep -v '^\[INFO' $(CLOCK_DIR)/clock_report_$(1).log | tail -n 40; exit 1; \
	fi
	@mv $$@.run $$@
endef

$(foreach corner,slow typ fast,$(eval $(call clock_corner,$(corner))))

check-clock: $(CLOCK_DIR)/clock_report_slow.txt $(CLOCK_DIR)/clock_report_typ.txt $(CLOCK_DIR)/clock_report_fast.txt
	@for corner in typ fast; do grep -A 10 '^Summary' $(CLOCK_DIR)/clock_report_$$corner.txt | grep -v '^FIGURE'; echo; done
	@grep -A 8 '^Insertion by region' $(CLOCK_DIR)/clock_report_slow.txt
	$(if $(filter column,$(MACRO_ARRANGEMENT)),@grep -A 3 '^Insertion by arm' $(CLOCK_DIR)/clock_report_slow.txt \
	  || { echo "$@: no insertion by arm of the split histogram branch"; exit 1; })
	@grep -A 13 '^Summary' $(CLOCK_DIR)/clock_report_slow.txt
	@grep -q '^CLOCK REPORT PASS$$' $(CLOCK_DIR)/clock_report_slow.txt \
	  || { grep '^MISS' $(CLOCK_DIR)/clock_report_slow.txt | head -n 20; exit 1; }

# Every gate is far from the tap points of this plan.
check-clock-bad:
	$(call expect_failure,$(CLOCK_REPORT) --taps $(CASES)/clock_taps_far.csv,$(CLOCK_DIR)/bad.log,um from the tap at)

# Idle-to-full standard-cell power at the typical corner
# The bench marks each window with FIGURE lines, so it runs once in full to
# find them and once more, cut at the window's end, for the activity.
POWER_DIR = $(CHECKS_BUILD)/power
.PRECIOUS: $(POWER_DIR)/%.log $(POWER_DIR)/%.saif

$(POWER_DIR)/%.log: $(FINAL_NETLIST) $(BENCH_FILES)
	@mkdir -p $(@D)
	$(call sim_netlist,$(BENCH_TOP),$(FINAL_NETLIST) $(BENCH_FILES),+test=$* +period_ns=$(CORE_PERIOD_NS)) \
	  >$@.run 2>&1 || { tail -n 20 $@.run; exit 1; }
	@grep -q '^BENCH PASS' $@.run || { tail -n 20 $@.run; echo "$@: the $* run did not pass"; exit 1; }
	mv $@.run $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.log
	start=$$(awk '$$1 == "FIGURE" && $$2 == "$*_start_ns" {print $$3}' $<); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "$*_end_ns" {print $$3}' $<); \
	if [ -z "$$start" ] || [ -z "$$end" ]; then echo "$<: no $*_start_ns or $*_end_ns"; exit 1; fi; \
	echo "$*: activity from $$start to $$end ns"; \
	$(call sim_activity,$(BENCH_TOP),$(FINAL_NETLIST) $(BENCH_FILES),+test=$* +period_ns=$(CORE_PERIOD_NS),$@,$(BENCH_TOP).dut,$$start,$$end,$(@D)/$*_activity.log)

check-power: $(POWER_DIR)/workload.saif $(POWER_DIR)/idle.saif
	$(PYTHON) scripts/power_ratio.py --full $(POWER_DIR)/workload.saif --idle $(POWER_DIR)/idle.saif \
	  --scope $(BENCH_TOP)/dut --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF_TYP) --sdc $(FUNC_SDC) \
	  --lef $(CHECK_LEFS) --lib $(LIB_TYP) $(MACRO_LIBS_TYP) --work $(POWER_DIR)

# Reports in which the idle run keeps a quarter of the cell power
check-power-bad:
	$(call expect_failure,$(PYTHON) scripts/power_ratio.py --full-report $(CASES)/power_full.rpt \
	  --idle-report $(CASES)/power_idle.rpt,$(POWER_DIR)/bad.log,MISS: idle power is)

# Utilisation of the floorplan once the flops are scan flops, and with spare
# cells once more with the spare stage's cells added
UTILISATION_SPARES ?= $(if $(SPARE_CELLS),$(BUILD)/spares/spares.csv)

# A level whose window counts the spares (UTILISATION_WITH_SPARES) holds only
# the aspect to its window without them, and prints the figure beside.
UTILISATION_PLAIN_BOUNDS = $(if $(UTILISATION_WITH_SPARES),,--min $(UTILISATION_MIN) --max $(UTILISATION_MAX))

check-utilisation:
	$(PYTHON) scripts/utilisation.py $(UTILISATION_DEF) $(UTILISATION_CHANGES) --lef $(CHECK_LEFS) \
	  $(UTILISATION_PLAIN_BOUNDS) --aspect-min $(ASPECT_MIN) --aspect-max $(ASPECT_MAX)
ifneq ($(UTILISATION_SPARES),)
	@mkdir -p $(CHECKS_BUILD)/utilisation
	awk -F, 'NR > 1 {print "added", $$1, $$2}' $(UTILISATION_SPARES) >$(CHECKS_BUILD)/utilisation/spares_added.txt
	$(PYTHON) scripts/utilisation.py $(UTILISATION_DEF) --changes $(CHECKS_BUILD)/utilisation/spares_added.txt --lef $(CHECK_LEFS) \
	  --min $(UTILISATION_MIN) --max $(UTILISATION_MAX) --aspect-min $(ASPECT_MIN) --aspect-max $(ASPECT_MAX)
endif

# A floorplan filled to 84% and 2.2 times as wide as high, and the release
# floorplan with an ECO change list that adds 3,000 scan flops. A level that
# counts the spares must also refuse its floorplan with every spare counted
# twice, which a check that left the spares out would pass.
check-utilisation-bad:
ifneq ($(UTILISATION_WITH_SPARES),)
	@mkdir -p $(CHECKS_BUILD)/utilisation
	awk -F, 'NR > 1 {print "added", $$1, $$2; print "added", "twice_" $$1, $$2}' $(UTILISATION_SPARES) \
	  >$(CHECKS_BUILD)/utilisation/spares_twice.txt
	$(call expect_failure,$(PYTHON) scripts/utilisation.py $(UTILISATION_DEF) \
	  --changes $(CHECKS_BUILD)/utilisation/spares_twice.txt --lef $(CHECK_LEFS) \
	  --min $(UTILISATION_MIN) --max $(UTILISATION_MAX),$(CHECKS_BUILD)/utilisation/bad_spares_twice.log,MISS: utilisation)
endif
	$(call expect_failure,$(PYTHON) scripts/utilisation.py $(CASES)/utilisation_dense.def \
	  --lef $(CHECK_LEFS) --min $(UTILISATION_MIN) --max $(UTILISATION_MAX),$(CHECKS_BUILD)/utilisation/bad.log,MISS: utilisation)
	$(call expect_failure,$(PYTHON) scripts/utilisation.py $(CASES)/utilisation_dense.def \
	  --lef $(CHECK_LEFS) --aspect-min $(ASPECT_MIN) --aspect-max $(ASPECT_MAX),$(CHECKS_BUILD)/utilisation/bad_aspect.log,MISS: width over height)
	$(PYTHON) $(CASES)/eco_changes_dense.py $(CHECKS_BUILD)/utilisation/eco_changes_dense.txt
	$(call expect_failure,$(PYTHON) scripts/utilisation.py $(UTILISATION_DEF) \
	  --changes $(CHECKS_BUILD)/utilisation/eco_changes_dense.txt --lef $(CHECK_LEFS) \
	  --min $(UTILISATION_MIN) --max $(UTILISATION_MAX),$(CHECKS_BUILD)/utilisation/bad_eco.log,MISS: utilisation)

# TopMetal2 in the final GDS
check-tm2:
	$(call need_python,$(KLAYOUT_PYTHON))
	$(KLAYOUT_PYTHON) scripts/check_tm2.py $(FINAL_GDS)

# Two wide straps 3 um apart: the TM2.bR rule itself must fire.
check-tm2-bad:
	$(call need_python,$(KLAYOUT_PYTHON))
	@mkdir -p $(CHECKS_BUILD)/tm2
	$(KLAYOUT_PYTHON) $(CASES)/tm2_case.py $(CHECKS_BUILD)/tm2/straps.gds --space 3
	$(call expect_failure,$(KLAYOUT_PYTHON) scripts/check_tm2.py $(CHECKS_BUILD)/tm2/straps.gds,$(CHECKS_BUILD)/tm2/bad.log,TM2.bR between)

# Scan shift through every chain of the final netlist
SCAN_RUN = $(call sim_netlist,scan_shift_tb,$(1) tb/scan_shift_tb.sv,+chains=$(SCAN_CHAIN_FILE))

check-scan:
	@mkdir -p $(CHECKS_BUILD)/scan
	$(call SCAN_RUN,$(FINAL_NETLIST)) >$(CHECKS_BUILD)/scan/scan.log 2>&1 || { tail -n 20 $(CHECKS_BUILD)/scan/scan.log; exit 1; }
	@grep '^SCAN SHIFT PASS' $(CHECKS_BUILD)/scan/scan.log

# The same netlist with one chain cut in its middle
check-scan-bad:
	@mkdir -p $(CHECKS_BUILD)/scan
	$(PYTHON) $(CASES)/cut_scan_chain.py $(FINAL_NETLIST) $(SCAN_CHAIN_FILE) $(CHECKS_BUILD)/scan/cut.v --chain 2
	$(call expect_failure,$(call SCAN_RUN,$(CHECKS_BUILD)/scan/cut.v),$(CHECKS_BUILD)/scan/bad.log,SCAN SHIFT FAIL)

# Four-state run from X: no unknown control output after reset
check-reset:
	@mkdir -p $(CHECKS_BUILD)/reset
	$(call sim_netlist,reset_xcheck_tb,$(XCHECK_NETLIST) tb/reset_xcheck_tb.sv,) \
	  >$(CHECKS_BUILD)/reset/xcheck.log 2>&1 || { tail -n 20 $(CHECKS_BUILD)/reset/xcheck.log; exit 1; }
	@grep '^RESET XCHECK PASS' $(CHECKS_BUILD)/reset/xcheck.log

# The same netlist with rst_core_n tied high inside
check-reset-bad:
	@mkdir -p $(CHECKS_BUILD)/reset
	$(PYTHON) $(CASES)/tie_reset.py $(XCHECK_NETLIST) $(CHECKS_BUILD)/reset/tied.v --port rst_core_n
	$(call expect_failure,$(call sim_netlist,reset_xcheck_tb,$(CHECKS_BUILD)/reset/tied.v tb/reset_xcheck_tb.sv,),$(CHECKS_BUILD)/reset/bad.log,while rst_core_n is low)

# Hand-off views, each case with one view spoiled: drv_valid moved from the
# south edge to the north in the abstract, and the slow model's clk_core
# latency raised by 0.3 ns
VIEW_SET ?= $(BUILD)/views

check-views-bad: $(VIEW_SET)/$(DESIGN).sha256
	@mkdir -p $(CHECKS_BUILD)/views
	$(PYTHON) $(CASES)/move_lef_pin.py $(VIEW_SET)/$(DESIGN).lef $(CHECKS_BUILD)/views/$(DESIGN).lef --pin drv_valid
	$(call expect_failure,$(call view_check,$(VIEW_SET),$(CHECKS_BUILD)/views/$(DESIGN).lef,$(VIEW_SET)/$(DESIGN)_slow.lib),$(CHECKS_BUILD)/views/bad_side.log,drv_valid lies on the north edge)
	$(PYTHON) $(CASES)/shift_model_latency.py $(VIEW_SET)/$(DESIGN)_slow.lib $(CHECKS_BUILD)/views/$(DESIGN)_slow.lib --shift-ns 0.3
	$(call expect_failure,$(call view_check,$(VIEW_SET),$(VIEW_SET)/$(DESIGN).lef,$(CHECKS_BUILD)/views/$(DESIGN)_slow.lib),$(CHECKS_BUILD)/views/bad_latency.log,latency .* from the clock report)

# Spare cells and revision pairs on the final layout
# DEF carries no dont_touch, so a dump of the same database gives the flags.
# A failed check keeps its report and leaves no spare list.
SPARE_DIR = $(CHECKS_BUILD)/spares
SPARE_DEF ?= $(FINAL_DEF)
SPARE_DB ?= $(FINAL_DIR)/$(DESIGN).odb
SPARE_STAGE_LIST ?= $(BUILD)/spares/spares.csv
SPARE_REACH_UM ?= 150
# A flop taken into use may stand up to two grid pitches from the logic it
# serves, since only two of a cluster's 22 cells are flops.
SPARE_FLOP_REACH ?= clk_core=400 clk_adc=400 ring_clk=400
SPARE_PAIR_REACH_UM ?= 60

# $(call spare_check,DEF,DUMP)
spare_check = $(PYTHON) scripts/check_spares.py --def $(1) --dump $(2) --spares $(SPARE_STAGE_LIST) \
  --chains $(SCAN_CHAIN_FILE) --lef $(CHECK_LEFS) --reach-um $(SPARE_REACH_UM) \
  $(foreach item,$(SPARE_FLOP_REACH),--flop-reach-um $(item)) --pair-reach-um $(SPARE_PAIR_REACH_UM) \
  --revision 0x$(REVISION_EXPECTED)

.PHONY: check-spares check-spares-bad

$(SPARE_DIR)/spare_cells.txt: $(SPARE_DB) flow/spare_dump.tcl
	@mkdir -p $(@D)
	@rm -f $@
	INPUT_DB=$(SPARE_DB) OUTPUT_DIR=$(@D) $(call pnr,$(@D)/spare_dump.log,flow/spare_dump.tcl)

$(SPARE_DIR)/spare_list.csv: $(SPARE_DEF) $(SPARE_DIR)/spare_cells.txt $(SPARE_STAGE_LIST) $(SCAN_CHAIN_FILE) scripts/check_spares.py
	@rm -f $@
	@$(call spare_check,$(SPARE_DEF),$(SPARE_DIR)/spare_cells.txt) --list $@.run >$(SPARE_DIR)/spare_report.txt 2>&1 \
	  || { rm -f $@.run; grep -E '^(FIGURE|MISS|SPARE CHECK)' $(SPARE_DIR)/spare_report.txt || tail -n 20 $(SPARE_DIR)/spare_report.txt; \
	  echo "see $(SPARE_DIR)/spare_report.txt"; exit 1; }
	@mv $@.run $@

check-spares: $(SPARE_DIR)/spare_list.csv
	@sed -n '/^By kind/,/^SPARE CHECK/p' $(SPARE_DIR)/spare_report.txt | grep -v -e '^Clusters' -e '^  c[0-9]'

# Each case spoils one thing in copies of the final DEF and the dump: a
# spare tie with nine loads, a cluster taken away, a revision pair split,
# a spare gate without dont_touch, a spare flop on the ring clock and a
# spare gate output that drives a pin.
# $(call spare_case,CASE,PATTERN)
define spare_case
	$(PYTHON) $(CASES)/spares_spoil.py $(1) $(SPARE_DEF) $(SPARE_DIR)/spare_cells.txt $(SPARE_STAGE_LIST) $(SPARE_DIR)/bad/$(1)
	$(call expect_failure,$(call spare_check,$(SPARE_DIR)/bad/$(1).def,$(SPARE_DIR)/bad/$(1).txt),$(SPARE_DIR)/bad/$(1).log,$(2))

endef

check-spares-bad: $(SPARE_DEF) $(SPARE_DIR)/spare_cells.txt $(SPARE_STAGE_LIST) $(SCAN_CHAIN_FILE)
	@mkdir -p $(SPARE_DIR)/bad
	$(call spare_case,tie_fanout,MISS: tie spare_c00_tiehi0 drives 9 pins)
	$(call spare_case,cluster_removed,MISS: cluster [0-9]* (.*) is missing)
	$(call spare_case,pair_split,MISS: revision bit 5 pair is split)
	$(call spare_case,no_dont_touch,MISS: spare_c01_nand20 has no dont_touch)
	$(call spare_case,flop_clock,MISS: spare_c[0-9]*_flop0 is clocked from region ring)
	$(call spare_case,output_load,MISS: spare_c02_inv0 Y drives spare_c02_nand20/A)
	@rm -f $(SPARE_DIR)/bad/*.def
