# Change in metal alone on a released routed database, included by the
# Makefile when a level sets METAL_BASE. The start is brought up to date by
# its own rules, and only the pin moves of METAL_CHANGES are drawn on a copy.

.PHONY: metal-base
metal-base:
	$(MAKE) --no-print-directory GRADE=$(METAL_BASE_GRADE) gds

$(METAL_BASE)/final/$(DESIGN).odb $(METAL_BASE)/final/$(DESIGN).def $(METAL_BASE)/final/$(DESIGN).gds \
  $(METAL_BASE)/synth/$(DESIGN).v: metal-base ;

# The start's placement, spares and chains stand for this level.
SCAN_CHAIN_FILE := $(METAL_BASE)/scan_stitch/scan_chains.txt
UTILISATION_DEF := $(METAL_BASE)/scan_swap/$(DESIGN).def
UTILISATION_SPARES := $(METAL_BASE)/spares/spares.csv
SPARE_STAGE_LIST := $(METAL_BASE)/spares/spares.csv

# Own checks of the change, beside those of every release
METAL_CHECKS := check-metal-nets check-masks

# Plan and metal stage
METAL_WORDS = $(PNR_VERSION) METAL_JUMP_LAYERS=$(METAL_JUMP_LAYERS) METAL_JUMP_VIA=$(METAL_JUMP_VIA)

$(BUILD)/hash/metal: $(METAL_BASE)/final/$(DESIGN).odb $(METAL_BASE)/final/$(DESIGN).def $(METAL_CHANGES) \
  flow/metal_change.py flow/metal_change.tcl flow/save.tcl $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) FORCE
	$(call inputs_hash,$(METAL_WORDS))

$(BUILD)/metal/$(DESIGN).odb: $(BUILD)/hash/metal
	rm -rf $(@D) && mkdir -p $(@D)
	python3 flow/metal_change.py --def $(METAL_BASE)/final/$(DESIGN).def --tech-lef $(TECH_LEF) --lef $(SC_LEF) $(MACRO_LEFS) \
	  --changes $(METAL_CHANGES) --jump-layers '$(METAL_JUMP_LAYERS)' --jump-via $(METAL_JUMP_VIA) \
	  --tcl $(@D)/change.tcl --report $(@D)/plan.txt >$(@D)/plan.log 2>&1 || { tail -n 20 $(@D)/plan.txt; exit 1; }
	METAL_TCL=$(@D)/change.tcl INPUT_DB=$(METAL_BASE)/final/$(DESIGN).odb OUTPUT_DIR=$(@D) $(call pnr,$(@D)/metal.log,flow/metal_change.tcl)

# Final views, as for the start
$(BUILD)/hash/final: $(BUILD)/metal/$(DESIGN).odb flow/finish.tcl flow/clock_branches.tcl flow/load_corners.tcl flow/save.tcl \
  flow/config.mk $(SDC_FILE) $(RCX_RULES) $(TECH_LEF) FORCE
	$(call inputs_hash,$(TREE_WORDS))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/hash/final
	rm -rf $(@D) && mkdir -p $(@D)
	INPUT_DB=$(BUILD)/metal/$(DESIGN).odb OUTPUT_DIR=$(@D) $(call pnr,$(@D)/finish.log,flow/finish.tcl)

.PHONY: metal
metal: $(BUILD)/metal/$(DESIGN).odb

# The DEF of the change differs from the start's only in the nets that the
# plan touched.
.PHONY: check-metal-nets
check-metal-nets: $(BUILD)/final/$(DESIGN).def
	python3 scripts/def_net_diff.py --start $(METAL_BASE)/final/$(DESIGN).def --changed $< --plan $(BUILD)/metal/plan.txt

# Reference netlist
# A change in metal is not synthesized again: sign-off proves the layout's
# netlist against the start's synthesis with the same pin moves, and against
# the changed RTL.
$(BUILD)/metal_synth/$(DESIGN).v: $(METAL_BASE)/synth/$(DESIGN).v $(METAL_CHANGES) scripts/netlist_pin_moves.py
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/netlist_pin_moves.py $< $@ --changes $(METAL_CHANGES)

# Sign-off reads the level's patched sources, which no stage of a change in
# metal needs, so the layout brings them up to date too.
gds: $(BUILD)/metal_synth/$(DESIGN).v $(ECO_SRC)/applied

# A net that the plan does not touch, moved in a copy, must be found.
.PHONY: check-metal-nets-bad
check-metal-nets-bad: $(BUILD)/final/$(DESIGN).def tests/cases/metal_neighbour_moved.sed
	@mkdir -p $(BUILD)/checks_bad
	sed -f tests/cases/metal_neighbour_moved.sed $< >$(BUILD)/checks_bad/metal_neighbour_moved.def
	! cmp -s $< $(BUILD)/checks_bad/metal_neighbour_moved.def
	$(call expect_failure,python3 scripts/def_net_diff.py --start $(METAL_BASE)/final/$(DESIGN).def \
	  --changed $(BUILD)/checks_bad/metal_neighbour_moved.def --plan $(BUILD)/metal/plan.txt,$(BUILD)/checks_bad/metal_neighbour_moved.log,nets changed outside the plan: _02999_)

# Masks
# The per-layer comparison of the start's GDS and this level's lists the
# masks that the chip team must order; the change's target is METAL_MASKS.
METAL_MASKS := Via1 Metal2
MASK_DIR = $(CHECKS_BUILD)/masks

.PHONY: check-masks check-masks-bad
check-masks: $(BUILD)/final/$(DESIGN).gds $(METAL_BASE)/final/$(DESIGN).gds
	$(call need_python,$(KLAYOUT_PYTHON))
	@mkdir -p $(MASK_DIR)
	$(KLAYOUT_PYTHON) scripts/mask_compare.py --old $(METAL_BASE)/final/$(DESIGN).gds --new $< \
	  --expect $(METAL_MASKS) --report $(MASK_DIR)/masks.txt >$(MASK_DIR)/masks.log 2>&1; status=$$?; \
	  grep -e '^masks differing' -e '^mask_compare' $(MASK_DIR)/masks.txt $(MASK_DIR)/masks.log; exit $$status

# One Metal3 shape moved in a copy of this level's GDS must be listed.
check-masks-bad: $(BUILD)/final/$(DESIGN).gds tests/cases/mask_move_metal3.py
	$(call need_python,$(KLAYOUT_PYTHON))
	@mkdir -p $(MASK_DIR)/bad
	$(KLAYOUT_PYTHON) tests/cases/mask_move_metal3.py $< $(MASK_DIR)/bad/metal3_moved.gds
	$(call expect_failure,$(KLAYOUT_PYTHON) scripts/mask_compare.py --old $< --new $(MASK_DIR)/bad/metal3_moved.gds \
	  --expect none --report $(MASK_DIR)/bad/masks.txt,$(MASK_DIR)/bad/masks.log,masks differing: Metal3$$)

# Close-up of the change, before and after
METAL_PICTURE_BEFORE := doc/$(notdir $(BUILD))_before.png
METAL_PICTURE_AFTER := doc/$(notdir $(BUILD))_after.png

$(METAL_PICTURE_BEFORE): $(METAL_BASE)/final/$(DESIGN).gds scripts/metal_picture.py
	$(call need_python,$(KLAYOUT_PYTHON))
	$(KLAYOUT_PYTHON) scripts/metal_picture.py $< --window $(METAL_PICTURE_WINDOW) $(METAL_PICTURE_BOXES) \
	  --title "before: release $(METAL_BASE_RELEASE)" --output $@

$(METAL_PICTURE_AFTER): $(BUILD)/final/$(DESIGN).gds scripts/metal_picture.py
	$(call need_python,$(KLAYOUT_PYTHON))
	$(KLAYOUT_PYTHON) scripts/metal_picture.py $< --window $(METAL_PICTURE_WINDOW) $(METAL_PICTURE_BOXES) \
	  --title "after: release $(METAL_RELEASE)" --output $@

.PHONY: metal-picture
metal-picture: $(METAL_PICTURE_BEFORE) $(METAL_PICTURE_AFTER)

# Survey of the start's revision pairs: whether each bit could be flipped in
# Metal2 alone, one plan a bit with no jump layer. A record, not a check.
METAL_SURVEY := $(BUILD)/metal_survey
REVISION_BITS := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15

.PHONY: metal-survey
metal-survey: $(METAL_BASE)/final/$(DESIGN).def flow/metal_change.py scripts/revision_survey.py
	rm -rf $(METAL_SURVEY) && mkdir -p $(METAL_SURVEY)
	python3 scripts/revision_survey.py --def $< --output $(METAL_SURVEY) >$(METAL_SURVEY)/bits.txt
	echo $(REVISION_BITS) | tr ' ' '\n' | xargs -P 3 -I BIT sh -c 'python3 flow/metal_change.py --def $< \
	  --tech-lef $(TECH_LEF) --lef $(SC_LEF) $(MACRO_LEFS) --changes $(METAL_SURVEY)/bit_BIT.csv \
	  --tcl $(METAL_SURVEY)/bit_BIT.tcl --report $(METAL_SURVEY)/bit_BIT.txt >$(METAL_SURVEY)/bit_BIT.log 2>&1; true'
	@status=0; for bit in $(REVISION_BITS); do \
	  report=$(METAL_SURVEY)/bit_$$bit.txt; \
	  if grep -q '^METAL CHANGE PLANNED' $$report 2>/dev/null; then \
	    echo "bit $$bit: Via1 and Metal2 alone, $$(grep -o 'joint of [0-9.]* um' $$report | tail -n 1)"; \
	  elif grep -q '^MISS: ' $$report 2>/dev/null; then \
	    echo "bit $$bit: $$(sed -n 's/^MISS: [^ ]*: //p' $$report | head -n 1)"; \
	  else \
	    echo "bit $$bit: the plan did not run, see $(METAL_SURVEY)/bit_$$bit.log"; status=1; \
	  fi; \
	done >$(METAL_SURVEY)/summary.txt; cat $(METAL_SURVEY)/summary.txt; exit $$status
