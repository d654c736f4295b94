# pd_analyzer: synthesis, layout to GDS, hand-off views, sign-off and checks

DESIGN := pd_analyzer
TAPS ?=

# GRADE=130sq builds the product, release 1.9 (flow/grade_130sq.mk), in a
# folder of its own; make signoff and CI build only that. The settings of
# the earlier releases stay here: release 1.0 (no ECO or GRADE), its ECO
# (ECO=1, release 1.1), GRADE=130, 130lp, 130sp and 130ar (releases 1.2 to
# 1.5) and the change in metal GRADE=130sq_metal (release 1.7). They build
# and sign off those releases at commit 7792d93, and release 1.8 at
# ec6784c; from this tree they would take release 1.9's canceller.
ECO ?=
GRADE ?=
RELEASE_BUILD := build/$(DESIGN)
ifneq ($(ECO),)
BUILD := build/$(DESIGN)_eco
else ifneq ($(GRADE),)
BUILD := build/$(DESIGN)_$(GRADE)
else
BUILD := $(RELEASE_BUILD)
endif

include tools/tools.mk
include flow/config.mk
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
include ci.mk
include flow/grade_paths.mk
include flow/power_breakdown.mk

.DEFAULT_GOAL := place

# Kit
# The views are those that sign-off reads: the flow platform's where it has
# them, else the kit's. The SRAM timing views are the kit's, because the
# platform's copy of the single-port one gives its outputs a capacitance
# limit of 6.4e-14 pF in place of 0.064.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LEFS := $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM)/lef/$(macro).lef $(KIT)/sg13g2_sram/lef/$(macro).lef)))
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
RC_TCL := $(PLATFORM)/setRC.tcl
KIT_FILES := $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(LIB_SLOW) $(MACRO_LIBS_SLOW) $(RC_TCL)

# Design
# The ECO and the grade read copies of the RTL and bench with the patches
# of eco/ applied.
RELEASE_RTL_FILES := rtl/pd_pkg.sv $(filter-out rtl/pd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ifeq ($(ECO)$(GRADE),)
RTL_FILES := $(RELEASE_RTL_FILES)
BENCH_FILES := rtl/pd_pkg.sv tb/$(DESIGN)_tb.sv
else
RTL_FILES := $(addprefix $(BUILD)/src/,$(RELEASE_RTL_FILES) $(GRADE_RTL_FILES))
BENCH_FILES := $(BUILD)/src/rtl/pd_pkg.sv $(BUILD)/src/tb/$(DESIGN)_tb.sv
endif
ifeq ($(ECO),)
SCAN_CHAIN_FILE := $(BUILD)/scan_stitch/scan_chains.txt
else
SCAN_CHAIN_FILE := $(BUILD)/eco/scan_chains.txt
endif
ifeq ($(GRADE),)
SDC_FILE := constraints/$(DESIGN).sdc
CORE_PERIOD_NS := 8.696
else
SDC_FILE := constraints/$(DESIGN)_$(or $(GRADE_SDC),$(GRADE)).sdc
endif
SDC_DIR := /opt/signoff

export DESIGN THREADS TAPS TECH_LEF SC_LEF MACRO_LEFS LIB_SLOW MACRO_LIBS_SLOW RC_TCL SDC_DIR
export SDC_FILE := $(abspath $(SDC_FILE))
export RTL_FILES_ABS := $(abspath $(RTL_FILES))
export FLOW_DIR := $(abspath flow)

# Stages are redone when the content of their inputs or settings changes.
# The rule for $(BUILD)/hash/STAGE runs every time, but rewrites the file
# only when the digest of its prerequisites and of the words in $(1) moves.
# Each run writes its digest to a file of its own first, since CI runs
# several makes on one build folder side by side.
# Layout stages also digest the values of the flow settings, which the
# command line may override.
define inputs_hash
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum >$$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
$(BUILD)/hash/synth: $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk scripts/cell_count.py $(KIT_FILES) FORCE
	$(call inputs_hash,$(SYNTH_VERSION) TAPS=$(TAPS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/hash/synth
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synth,$(@D))
	python3 scripts/cell_count.py $@ --lef $(SC_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --json $(@D)/cells.json

# Settings of the stages from the clock tree on, which time the slow and
# the fast corner in one session
SETTING_WORDS = $(PNR_VERSION) $(foreach name,$(FLOW_SETTINGS),$(name)=$($(name)))
TREE_WORDS = $(SETTING_WORDS) $(foreach name,$(TREE_SETTINGS),$(name)=$($(name)))
LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
export RCX_RULES := $(PLATFORM)/rcx_patterns.rules
export LIB_FAST MACRO_LIBS_FAST
export MACRO_HALO

# Sources of the ECO and the grade
# The patches of eco/ are applied to copies of the released RTL and bench.
# A grade may add patches of its own (GRADE_PATCHES) on top of them, with
# the new RTL files that these create (GRADE_RTL_FILES).
ECO_PATCHES := eco/rtl.patch eco/tb.patch $(GRADE_PATCHES)
ECO_SRC := $(BUILD)/src

ifneq ($(ECO)$(GRADE),)
$(BUILD)/hash/src: $(RELEASE_RTL_FILES) tb/$(DESIGN)_tb.sv $(ECO_PATCHES) FORCE
	$(call inputs_hash,)

$(ECO_SRC)/applied: $(BUILD)/hash/src
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	cd $(@D) && for patch in $(abspath $(ECO_PATCHES)); do patch -p1 -s --no-backup-if-mismatch <$$patch || exit 1; done
	touch $@

$(RTL_FILES) $(ECO_SRC)/tb/$(DESIGN)_tb.sv: $(ECO_SRC)/applied
	@test -f $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied
endif

# The grade's constraints are those of the releases with the one setting of
# the core period changed. The rule fails unless exactly that line and the
# heading changed, and check-grade-sdc that the committed copy is current.
# $(call grade_sdc,OUT)
define grade_sdc
	sed -e '1s/.*/# pd_analyzer_130 constraints for the func and shift modes: the 130 MHz grade\n# Generated by make constraints\/pd_analyzer_130.sdc from constraints\/pd_analyzer.sdc, with only the core period changed; do not edit./' \
	  -e 's/^set core_period 8\.696$$/set core_period 7.692/' constraints/$(DESIGN).sdc >$(1)
	test "$$(diff constraints/$(DESIGN).sdc $(1) | grep -c '^[<>]')" = 5 && grep -q '^set core_period 7\.692$$' $(1)
endef

constraints/$(DESIGN)_130.sdc: constraints/$(DESIGN).sdc
	$(call grade_sdc,$@.new)
	mv $@.new $@

.PHONY: check-grade-sdc
check-grade-sdc:
	@mkdir -p build/checks
	$(call grade_sdc,build/checks/$(DESIGN)_130.sdc)
	cmp constraints/$(DESIGN)_130.sdc build/checks/$(DESIGN)_130.sdc

ifneq ($(ECO),)
include eco.mk
else ifneq ($(METAL_BASE),)
include flow/metal.mk
else

# Layout stages
# $(call pnr_stage,STAGE,INPUT): runs flow/STAGE.tcl on the database of
# stage INPUT, which saves its database and a DEF copy.
define pnr_stage
$(BUILD)/hash/$(1): $(BUILD)/$(2)/$(DESIGN).odb flow/$(1).tcl flow/load.tcl flow/save.tcl flow/config.mk $(SDC_FILE) FORCE
	$$(call inputs_hash,$$(SETTING_WORDS))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/hash/$(1)
	rm -rf $$(@D) && mkdir -p $$(@D)
	INPUT_DB=$(BUILD)/$(2)/$(DESIGN).odb OUTPUT_DIR=$$(@D) $$(call pnr,$$(@D)/$(1).log,flow/$(1).tcl)
endef

# Floorplan
export FLOORPLAN_SIZE := $(BUILD)/floorplan/size.tcl

$(BUILD)/hash/floorplan: $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl flow/floorplan_size.py flow/config.mk $(SDC_FILE) $(KIT_FILES) FORCE
	$(call inputs_hash,$(SETTING_WORDS))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/hash/floorplan
	rm -rf $(@D) && mkdir -p $(@D)
	python3 flow/floorplan_size.py $(BUILD)/synth/cells.json --tcl $(FLOORPLAN_SIZE) --json $(@D)/size.json
	NETLIST=$(BUILD)/synth/$(DESIGN).v OUTPUT_DIR=$(@D) $(call pnr,$(@D)/floorplan.log,flow/floorplan.tcl)

$(eval $(call pnr_stage,macro_place,floorplan))

# Pins
export PIN_PLACEMENT := $(BUILD)/pins/pin_placement.tcl

$(BUILD)/hash/pins: $(BUILD)/macro_place/$(DESIGN).odb flow/pins.tcl flow/pins.py flow/pin_order.csv flow/load.tcl flow/save.tcl flow/config.mk $(SDC_FILE) FORCE
	$(call inputs_hash,$(SETTING_WORDS))

$(BUILD)/pins/$(DESIGN).odb: $(BUILD)/hash/pins
	rm -rf $(@D) && mkdir -p $(@D)
	python3 flow/pins.py flow/pin_order.csv --size $(BUILD)/floorplan/size.json --macros $(BUILD)/macro_place/$(DESIGN).def \
	  $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --pitch $(PIN_PITCH) --halo $(MACRO_HALO) \
	  $(if $(MACRO_ARRANGEMENT),--arrangement $(MACRO_ARRANGEMENT)) --tcl $(PIN_PLACEMENT) --csv $(@D)/pin_positions.csv
	INPUT_DB=$(BUILD)/macro_place/$(DESIGN).odb OUTPUT_DIR=$(@D) $(call pnr,$(@D)/pins.log,flow/pins.tcl)

$(eval $(call pnr_stage,scan_swap,pins))
$(eval $(call pnr_stage,power_grid,scan_swap))
$(eval $(call pnr_stage,global_place,power_grid))
# With SPARE_CELLS set, the spare stage stands between the first global
# placement and the scan stitch.
ifneq ($(SPARE_CELLS),)
$(eval $(call pnr_stage,spares,global_place))
$(eval $(call pnr_stage,scan_stitch,spares))
else
$(eval $(call pnr_stage,scan_stitch,global_place))
endif
$(eval $(call pnr_stage,detail_place,scan_stitch))

# The macro placement's DEF feeds the pin computation.
$(BUILD)/macro_place/$(DESIGN).def: $(BUILD)/macro_place/$(DESIGN).odb

# Placed design and its timing
$(BUILD)/place/$(DESIGN).def: $(BUILD)/detail_place/$(DESIGN).odb
	mkdir -p $(@D)
	cp $(BUILD)/detail_place/$(DESIGN).odb $(BUILD)/detail_place/$(DESIGN).def $(@D)/

$(BUILD)/hash/timing: $(BUILD)/detail_place/$(DESIGN).odb flow/report_timing.tcl flow/load.tcl $(SDC_FILE) FORCE
	$(call inputs_hash,$(SETTING_WORDS))

$(BUILD)/timing/timing.rpt: $(BUILD)/hash/timing
	rm -rf $(@D) && mkdir -p $(@D)
	INPUT_DB=$(BUILD)/detail_place/$(DESIGN).odb OUTPUT_DIR=$(@D) $(call pnr,$(@D)/timing.log,flow/report_timing.tcl)

# First placement of a new floorplan, judged before the clock tree: paths by
# class, a trial global route, density by region and the heat maps
PLACE_JUDGE := $(BUILD)/place_judge

.PHONY: place-judge
place-judge: $(BUILD)/place/$(DESIGN).def flow/place_judge.tcl flow/picture.tcl scripts/place_density.py scripts/eco_picture.py
	rm -rf $(PLACE_JUDGE) && mkdir -p $(PLACE_JUDGE)
	INPUT_DB=$(BUILD)/detail_place/$(DESIGN).odb OUTPUT_DIR=$(PLACE_JUDGE) $(call pnr,$(PLACE_JUDGE)/place_judge.log,flow/place_judge.tcl)
	PICTURE_DEF=$< PICTURE=$(PLACE_JUDGE)/placement.png $(call picture,$(PLACE_JUDGE)/picture.log,flow/picture.tcl)
	python3 scripts/place_density.py $< --lef $(SC_LEF) $(MACRO_LEFS) --halo $(MACRO_HALO) $(if $(MACRO_ARRANGEMENT),--arrangement $(MACRO_ARRANGEMENT)) \
	  --png $(PLACE_JUDGE)/density.png --congestion $(PLACE_JUDGE)/congestion.rpt >$(PLACE_JUDGE)/density.txt
	@cat $(PLACE_JUDGE)/summary.txt $(PLACE_JUDGE)/density.txt
	@grep -E 'Total|Metal[2-5] ' $(PLACE_JUDGE)/place_judge.log | tail -n 6

# Clock tree, routing and the final views
# These stages time the slow and the fast corner in one session.

define corner_stage
$(BUILD)/hash/$(1): $(BUILD)/$(2)/$(DESIGN).odb flow/$(1).tcl flow/clock_branches.tcl flow/load_corners.tcl flow/save.tcl flow/config.mk $(SDC_FILE) $(LIB_FAST) $(MACRO_LIBS_FAST) $(RCX_RULES) $(TECH_LEF) FORCE
	$$(call inputs_hash,$$(TREE_WORDS))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/hash/$(1)
	rm -rf $$(@D) && mkdir -p $$(@D)
	INPUT_DB=$(BUILD)/$(2)/$(DESIGN).odb OUTPUT_DIR=$$(@D) $$(call pnr,$$(@D)/$(1).log,flow/$(1).tcl)
endef

$(eval $(call corner_stage,cts,detail_place))
$(eval $(call corner_stage,route,cts))

# Fill is placed before detailed routing, so the final stage only writes
# the database, DEF, netlist and parasitics (typical, slow and fast SPEF).
$(BUILD)/hash/final: $(BUILD)/route/$(DESIGN).odb flow/finish.tcl flow/clock_branches.tcl flow/load_corners.tcl flow/save.tcl flow/config.mk $(SDC_FILE) $(RCX_RULES) $(TECH_LEF) FORCE
	$(call inputs_hash,$(TREE_WORDS))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/hash/final
	rm -rf $(@D) && mkdir -p $(@D)
	INPUT_DB=$(BUILD)/route/$(DESIGN).odb OUTPUT_DIR=$(@D) $(call pnr,$(@D)/finish.log,flow/finish.tcl)
endif

$(BUILD)/final/$(DESIGN).def: $(BUILD)/final/$(DESIGN).odb
	@test -f $@

$(BUILD)/final/$(DESIGN)_%.spef: $(BUILD)/final/$(DESIGN).odb
	@test -f $@

# GDS
# KLayout streams the final DEF with the kit's cell and SRAM layouts.
GDS_PYTHON ?= $(PYTHON_EXE)
# A rule that needs this Python stops with a message when it is not set.
define need_python
@test -n "$(strip $(1))" || { echo "$@: PYTHON_EXE is not set; it names the Python with the klayout module that this step needs"; exit 1; }
endef
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def flow/gds.py $(CELL_GDS) $(MACRO_GDS)
	$(call need_python,$(GDS_PYTHON))
	$(GDS_PYTHON) flow/gds.py --def $< --tech-lef $(TECH_LEF) --lef $(SC_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) $(MACRO_GDS) --map $(PLATFORM)/sg13g2.map --top $(DESIGN) --output $@ \
	  >$(BUILD)/final/gds.log 2>&1 || { tail -n 20 $(BUILD)/final/gds.log; exit 1; }
	@tail -n 3 $(BUILD)/final/gds.log

.PHONY: cts route final gds
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).def
gds: $(BUILD)/final/$(DESIGN).gds

# Hand-off views
# Each timing model is written in a session with only its corner loaded,
# because with several loaded the fast model takes the slow clock-to-output.
# Each session reads the final stage's SPEF of its corner and writes that
# corner's part of the constraints. The clock reports of the three corners
# use the same libraries, since the view check compares their insertion with
# the models' latency.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_LIBS_slow := $(LIB_SLOW) $(MACRO_LIBS_SLOW)
VIEW_LIBS_typ := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
VIEW_LIBS_fast := $(LIB_FAST) $(MACRO_LIBS_FAST)
CLOCK_LIBS_slow := $(VIEW_LIBS_slow)
CLOCK_LIBS_typ := $(VIEW_LIBS_typ)
CLOCK_LIBS_fast := $(VIEW_LIBS_fast)
CLOCK_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/target_checks/clock/clock_report_$(corner).txt)
VIEW_CHAIN_FILE := $(SCAN_CHAIN_FILE)
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).spef)
VIEW_FILES := $(DESIGN).gds $(DESIGN).lef $(VIEW_MODELS) $(DESIGN).v $(VIEW_SPEFS) $(DESIGN).sdc \
  pin_order.csv scan_chains.txt
# A layout with spare cells hands their list over too.
ifneq ($(SPARE_CELLS),)
SPARE_LIST := $(BUILD)/target_checks/spares/spare_list.csv
VIEW_FILES += spare_list.csv
endif

$(BUILD)/hash/views: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/$(DESIGN)_$(corner).spef) $(VIEW_CHAIN_FILE) $(CLOCK_REPORTS) $(SPARE_LIST) \
  flow/views.tcl flow/check_views.py flow/pin_order.csv $(SDC_FILE) $(foreach corner,$(VIEW_CORNERS),$(VIEW_LIBS_$(corner))) FORCE
	$(call inputs_hash,$(PNR_VERSION) $(VIEW_CORNERS))

# $(call view_session,CORNER)
define view_session
	VIEW_CORNER=$(1) VIEW_LIBS='$(VIEW_LIBS_$(1))' VIEW_SDC=$(@D)/model_constraints.sdc VIEW_SPEF=$(BUILD)/final/$(DESIGN)_$(1).spef \
	  INPUT_DB=$(BUILD)/final/$(DESIGN).odb OUTPUT_DIR=$(@D) $(call pnr,$(@D)/views_$(1).log,flow/views.tcl)

endef

# $(call view_check,FOLDER,LEF,SLOW_MODEL): the view set in FOLDER, with
# the abstract and the slow model named apart for the bad case
view_check = python3 flow/check_views.py --design $(DESIGN) --gds $(1)/$(DESIGN).gds --lef $(2) \
  --netlist $(1)/$(DESIGN).v --sdc $(1)/$(DESIGN).sdc --pin-order $(1)/pin_order.csv --chains $(1)/scan_chains.txt \
  --liberty slow=$(3) typ=$(1)/$(DESIGN)_typ.lib fast=$(1)/$(DESIGN)_fast.lib \
  --spef $(foreach corner,$(VIEW_CORNERS),$(corner)=$(1)/$(DESIGN)_$(corner).spef) \
  --clock-report $(foreach corner,$(VIEW_CORNERS),$(corner)=$(BUILD)/target_checks/clock/clock_report_$(corner).txt) \
  --checksums $(1)/$(DESIGN).sha256 --sta-libs $(VIEW_LIBS_slow)

# The models are written from a copy of the constraints without the port
# drivers, which write_timing_model would count into every clock arc. The
# checksum list is written before the check, which holds it to the files,
# and a failed check removes it.
$(VIEWS)/$(DESIGN).sha256: $(BUILD)/hash/views
	rm -rf $(@D) && mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $(SDC_FILE) >$(@D)/model_constraints.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call view_session,$(corner)))
	cp flow/pin_order.csv $(VIEW_CHAIN_FILE) $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).gds $(SPARE_LIST) $(@D)/
	cd $(@D) && sha256sum $(VIEW_FILES) >$(notdir $@)
	$(call view_check,$(@D),$(@D)/$(DESIGN).lef,$(@D)/$(DESIGN)_slow.lib) >$(@D)/check_views.log 2>&1 \
	  || { cat $(@D)/check_views.log; rm -f $@; exit 1; }
	@cat $(@D)/check_views.log

.PHONY: views
views: $(VIEWS)/$(DESIGN).sha256

# Targets
.PHONY: synth floorplan place timing picture taps-trial ci-flow check-flow-bad ci-equivalence equivalence check-floorplan check-floorplan-bad check-floorplan-narrow-bad check-floorplan-closed-bad clean

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/pins/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).def
timing: $(BUILD)/timing/timing.rpt

# Cell counts at each accepted TAPS
TAPS_TRIAL := 6 8 10
taps-trial:
	@for taps in $(TAPS_TRIAL); do \
	  $(MAKE) --no-print-directory synth TAPS=$$taps BUILD=build/$(DESIGN)_taps$$taps || exit 1; \
	done
	@for taps in $(TAPS_TRIAL); do \
	  printf 'TAPS %-3s ' $$taps; \
	  python3 -c "import json,sys; c=json.load(open(sys.argv[1])); print(f\"instances {c['instances']} buffers {c['buffers']} flops {c['flops']} cell area {c['cell_area_um2']:.0f} um2\")" \
	    build/$(DESIGN)_taps$$taps/synth/cells.json; \
	done

# Layout picture
LAYOUT_PICTURE := doc/$(notdir $(BUILD)).png

$(LAYOUT_PICTURE): $(BUILD)/final/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE=$@ $(call picture,$(BUILD)/final/picture.log,flow/picture.tcl)

picture: $(LAYOUT_PICTURE)

# Spare clusters in the colour of their clock, beside the layout picture
SPARE_PICTURE := doc/$(notdir $(BUILD))_spares.png

$(SPARE_PICTURE): $(BUILD)/final/$(DESIGN).def $(BUILD)/spares/spares.csv scripts/spare_picture.py scripts/eco_picture.py
	python3 scripts/spare_picture.py --def $< --spares $(BUILD)/spares/spares.csv --lef $(SC_LEF) $(MACRO_LEFS) --output $@

.PHONY: spare-picture
spare-picture: $(SPARE_PICTURE)

# Flow checks for CI on the legalized placement: unconstrained endpoints,
# constraints that match nothing, macros off the rules and supply pins
# without a grid
$(BUILD)/checks/flow.ok: $(BUILD)/detail_place/$(DESIGN).odb flow/check_flow.tcl flow/load.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	INPUT_DB=$(BUILD)/detail_place/$(DESIGN).odb OUTPUT_DIR=$(@D) $(call pnr,$(@D)/check_flow.log,flow/check_flow.tcl)
	touch $@

ci-flow: $(BUILD)/checks/flow.ok $(BUILD)/place/$(DESIGN).def check-flow-bad

# Each case in tests/cases spoils the placement (.tcl) or the constraints
# (.sdc) in one way, and the flow checks must fail on it.
FLOW_CASES := $(sort $(wildcard tests/cases/flow_*.tcl tests/cases/flow_*.sdc))

check-flow-bad: $(BUILD)/detail_place/$(DESIGN).odb
	@mkdir -p $(BUILD)/checks_bad
	@for case in $(FLOW_CASES); do \
	  case $$case in \
	    *.tcl) spoil="CHECK_FLOW_CASE=$(abspath .)/$$case" ;; \
	    *.sdc) spoil="SDC_FILE=$(abspath .)/$$case" ;; \
	  esac; \
	  if env $$spoil INPUT_DB=$< OUTPUT_DIR=$(BUILD)/checks_bad \
	    $(call pnr_status,$(BUILD)/checks_bad/$$(basename $$case).log,flow/check_flow.tcl); then \
	    echo "$$case: the flow checks passed a spoiled placement"; exit 1; \
	  else \
	    echo "$$case: rejected"; \
	  fi; \
	done

# Equivalence of the placed netlist, scan chains included, with the RTL
# (with ECO=1, the ECO's placed netlist with the patched RTL)
EQUIV_DIR = $(realpath $(BUILD))/equivalence
ifeq ($(ECO),)
PLACED_NETLIST := $(BUILD)/detail_place/$(DESIGN).v
PLACED_DB := $(BUILD)/detail_place/$(DESIGN).odb
else
PLACED_NETLIST := $(BUILD)/eco/$(DESIGN)_placed.v
PLACED_DB := $(BUILD)/eco/$(DESIGN).odb
endif

$(BUILD)/equivalence/pass: $(PLACED_DB) $(BUILD)/synth/$(DESIGN).v $(RTL_FILES) tools/equivalence_job.yaml tools/strip_scan_out.py
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(call equiv_reference,$(@D)/in/ref.v,$(if $(TAPS),TAPS=$(TAPS)))
	python3 tools/strip_scan_out.py $(PLACED_NETLIST) $(@D)/in/net.v
	cp -r $(BUILD)/synth/stages $(@D)/in/stages
	$(call equiv_check,$(EQUIV_DIR))
	touch $@

equivalence ci-equivalence: $(BUILD)/equivalence/pass

# Floorplan and scan targets on the placed design
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --pin-order flow/pin_order.csv --config flow/config.mk \
  $(if $(GRADE),--config flow/grade_$(GRADE).mk) \
  --size $(BUILD)/floorplan/size.json --chains $(BUILD)/scan_stitch/scan_chains.txt \
  --lef $(SC_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef))

check-floorplan: $(BUILD)/place/$(DESIGN).def check-floorplan-bad $(if $(filter 130ar,$(GRADE)),check-floorplan-narrow-bad) \
  $(if $(filter 130sq,$(GRADE)),check-floorplan-closed-bad)
	$(FLOORPLAN_CHECK) $<

# A cell in the one-row gap north of template 0's halo, and the template's
# blockage stopped at the halo
check-floorplan-narrow-bad: $(BUILD)/place/$(DESIGN).def tests/cases/floorplan_narrow_gap.sed
	mkdir -p $(BUILD)/checks_bad
	sed -f tests/cases/floorplan_narrow_gap.sed $< >$(BUILD)/checks_bad/floorplan_narrow_gap.def
	$(call expect_failure,$(FLOORPLAN_CHECK) $(BUILD)/checks_bad/floorplan_narrow_gap.def,$(BUILD)/checks_bad/floorplan_narrow_gap.log,cells in the [0-9.]* um gap between the halo of u_canceller.u_template0.u_macro and the north core edge)
	grep -q 'gap between the halo of u_canceller.u_template0.u_macro and the north core edge is not under a hard placement blockage' $(BUILD)/checks_bad/floorplan_narrow_gap.log

# Rows closed in between the halos of banks 2 and 1, opened by moving the
# lower pair south, with a cell in them and no blockage over them
check-floorplan-closed-bad: $(BUILD)/place/$(DESIGN).def tests/cases/floorplan_closed_rows.sed
	mkdir -p $(BUILD)/checks_bad
	sed -f tests/cases/floorplan_closed_rows.sed $< >$(BUILD)/checks_bad/floorplan_closed_rows.def
	$(call expect_failure,$(FLOORPLAN_CHECK) $(BUILD)/checks_bad/floorplan_closed_rows.def,$(BUILD)/checks_bad/floorplan_closed_rows.log,cells in the [0-9.]* um of rows closed in between the halos of u_hist.u_bank2.u_macro and u_hist.u_bank1.u_macro)
	grep -q 'um of rows closed in between the halos of u_hist.u_bank2.u_macro and u_hist.u_bank1.u_macro is not under a hard placement blockage' $(BUILD)/checks_bad/floorplan_closed_rows.log

# The check must reject the placement with bank 3 turned R0.
check-floorplan-bad: $(BUILD)/place/$(DESIGN).def tests/cases/floorplan_bank3_r0.sed
	mkdir -p $(BUILD)/checks_bad
	sed -f tests/cases/floorplan_bank3_r0.sed $< >$(BUILD)/checks_bad/floorplan_bank3_r0.def
	! $(FLOORPLAN_CHECK) $(BUILD)/checks_bad/floorplan_bank3_r0.def

clean:
	rm -rf $(BUILD)

# Project checks of the targets that sign-off does not measure
FUNC_SDC := $(SDC_FILE)
include checks.mk
include tools/revision_bench.mk
include tools/holdoff_bench.mk
include tools/canceller_bench.mk
include tools/canceller_storm.mk
include cones.mk

# Sign-off
# make signoff brings the product's release up to date from its sources
# (release 1.9, level pd_analyzer_130sq, GRADE=130sq) and signs it off. Its
# views, the sign-off command and the own checks run even where one before
# them fails, so that one run lists every miss, and the target fails if any
# step did. Only SIGNOFF PASS passes the command's step; SIGNOFF OPEN still
# has failed items, which stand in signoff/pending.
SIGNOFF_COMMAND ?= signoff
SIGNOFF_CONFIG := signoff/$(notdir $(BUILD)).toml
SIGNOFF_LOGS := $(BUILD)/signoff_run
OWN_CHECKS := check-clock check-power check-utilisation check-tm2 check-scan check-reset \
  $(if $(SPARE_CELLS),check-spares revision-bench revision-bench-netlist) $(METAL_CHECKS) \
  $(if $(filter $(PRODUCT_GRADE),$(GRADE)),canceller-bench canceller-storm)
SIGNOFF_STEPS := views command $(OWN_CHECKS)

.PHONY: signoff signoff-layout signoff-gds signoff-checks signoff-steps $(addprefix signoff-,$(SIGNOFF_STEPS))
.NOTPARALLEL: signoff-steps

signoff:
	@status=0; \
	$(MAKE) --no-print-directory GRADE=$(PRODUCT_GRADE) signoff-layout || status=1; \
	echo "== make signoff"; \
	cat $(PRODUCT_BUILD)/signoff_run/summary.txt 2>/dev/null; \
	exit $$status

# One level alone, in the folder of its settings
signoff-layout: signoff-gds
	$(MAKE) --no-print-directory signoff-checks

signoff-gds:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory gds

signoff-checks:
	-$(MAKE) --no-print-directory -k signoff-steps
	@{ echo "$(SIGNOFF_CONFIG)"; \
	failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f $(SIGNOFF_LOGS)/$$step.passed ]; then result=passed; else result=FAILED; failed=$$((failed + 1)); fi; \
	  printf '  %-18s %s\n' $$step $$result; \
	done; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOGS)/command.log 2>/dev/null | tail -n 1); \
	echo "  verdict: $${verdict:-none}, see $(SIGNOFF_LOGS)/command.log"; \
	echo "  $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; } | tee $(SIGNOFF_LOGS)/summary.txt
	@grep -q '^  0 of ' $(SIGNOFF_LOGS)/summary.txt

signoff-steps: $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff-views: views
	@touch $(SIGNOFF_LOGS)/views.passed

# The status of the command is kept in a file, since the pipe to tee hides it.
signoff-command:
	{ $(SIGNOFF_COMMAND) run $(SIGNOFF_CONFIG); echo $$? >$(SIGNOFF_LOGS)/command.status; } 2>&1 | tee $(SIGNOFF_LOGS)/command.log
	@test "$$(cat $(SIGNOFF_LOGS)/command.status)" = 0
	@$(call signoff_passed,$(SIGNOFF_LOGS)/command.log)
	@touch $(SIGNOFF_LOGS)/command.passed

# $(call signoff_passed,LOG): the last verdict of LOG is SIGNOFF PASS
signoff_passed = grep -E '^SIGNOFF [A-Z]+' $(1) | tail -n 1 | grep -q -E '^SIGNOFF PASS( |$$)'

# The verdict test must pass a PASS line and refuse an OPEN one.
.PHONY: check-verdict-bad
check-verdict-bad:
	$(call signoff_passed,tests/cases/signoff_pass.log)
	! $(call signoff_passed,tests/cases/signoff_open.log)
	@echo "check-verdict-bad: PASS taken, OPEN refused"

$(addprefix signoff-,$(OWN_CHECKS)): signoff-%: %
	@touch $(SIGNOFF_LOGS)/$*.passed

# DRC with the kit's extra rules
# make signoff leaves them out, as the command's own release run does above
# 10,000 cells, because they run on one core for over an hour here. This
# target runs them once on the routed GDS, with a copy of the configuration
# that differs only in that key.
DRC_EXTRA := $(BUILD)/drc_extra

.PHONY: drc-extra
drc-extra: $(BUILD)/final/$(DESIGN).gds
	rm -rf $(DRC_EXTRA) && mkdir -p $(DRC_EXTRA)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) >$(DRC_EXTRA)/$(notdir $(SIGNOFF_CONFIG))
	grep -q '^extra_rules = true$$' $(DRC_EXTRA)/$(notdir $(SIGNOFF_CONFIG))
	{ $(SIGNOFF_COMMAND) run $(DRC_EXTRA)/$(notdir $(SIGNOFF_CONFIG)) --only drc --out $(DRC_EXTRA)/report; echo $$? >$(DRC_EXTRA)/status; } 2>&1 | tee $(DRC_EXTRA)/drc.log
	@test "$$(cat $(DRC_EXTRA)/status)" = 0
