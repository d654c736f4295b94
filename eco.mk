# Functional ECO on the released layout, included by the Makefile under ECO=1
#
# The patches of eco/ are applied to copies of the released RTL and bench,
# the patched RTL is synthesized as the release was, and the changed cones
# go into the routed database of release 1.0, which stays as it is.

# Released layout
# Release 1.0 is brought up to date by its own rules first.
.PHONY: release-layout
release-layout:
	$(MAKE) --no-print-directory ECO= gds

$(RELEASE_BUILD)/final/$(DESIGN).odb $(RELEASE_BUILD)/synth/$(DESIGN).v $(RELEASE_BUILD)/scan_stitch/scan_chains.txt \
  $(RELEASE_BUILD)/scan_swap/$(DESIGN).def: release-layout ;

# Plan
# Registers, macro inputs and ports whose cones changed, and the gates of
# those cones in the new netlist
$(BUILD)/hash/eco_plan: $(RELEASE_BUILD)/synth/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v flow/eco_cones.py \
  $(SC_LEF) $(MACRO_LEFS) $(LIB_SLOW) FORCE
	$(call inputs_hash,)

$(BUILD)/eco_plan/plan.tcl: $(BUILD)/hash/eco_plan
	rm -rf $(@D) && mkdir -p $(@D)
	python3 flow/eco_cones.py --released $(RELEASE_BUILD)/synth/$(DESIGN).v --changed $(BUILD)/synth/$(DESIGN).v \
	  --lef $(SC_LEF) $(MACRO_LEFS) --liberty $(LIB_SLOW) --tcl $@ --report $(@D)/plan.txt

# ECO stage
# Edit, placement of the new cells, scan stitch, incremental routing, each
# saved as a database of its own
$(BUILD)/hash/eco: $(RELEASE_BUILD)/final/$(DESIGN).odb $(RELEASE_BUILD)/scan_stitch/scan_chains.txt \
  $(BUILD)/eco_plan/plan.tcl flow/eco.tcl flow/load_corners.tcl flow/save.tcl flow/config.mk $(SDC_FILE) \
  $(LIB_FAST) $(MACRO_LIBS_FAST) $(RCX_RULES) $(TECH_LEF) FORCE
	$(call inputs_hash,$(TREE_WORDS))

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/hash/eco
	rm -rf $(@D) && mkdir -p $(@D)
	ECO_PLAN=$(BUILD)/eco_plan/plan.tcl ECO_CHAINS_IN=$(RELEASE_BUILD)/scan_stitch/scan_chains.txt \
	  INPUT_DB=$(RELEASE_BUILD)/final/$(DESIGN).odb OUTPUT_DIR=$(@D) $(call pnr,$(@D)/eco.log,flow/eco.tcl)

$(BUILD)/eco/scan_chains.txt $(BUILD)/eco/eco_changes.txt $(BUILD)/eco/$(DESIGN)_placed.v: $(BUILD)/eco/$(DESIGN).odb
	@test -f $@

# Final views of the ECO database, as for the release
$(BUILD)/hash/final: $(BUILD)/eco/$(DESIGN).odb flow/finish.tcl flow/load_corners.tcl flow/save.tcl flow/config.mk \
  $(SDC_FILE) $(RCX_RULES) $(TECH_LEF) FORCE
	$(call inputs_hash,$(TREE_WORDS))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/hash/final
	rm -rf $(@D) && mkdir -p $(@D)
	INPUT_DB=$(BUILD)/eco/$(DESIGN).odb OUTPUT_DIR=$(@D) $(call pnr,$(@D)/finish.log,flow/finish.tcl)

.PHONY: eco
eco: $(BUILD)/final/$(DESIGN).odb

# Own checks
# Utilisation is the floorplan's count of release 1.0 with the ECO's cells
# in and its removed cells out.
UTILISATION_DEF := $(RELEASE_BUILD)/scan_swap/$(DESIGN).def
UTILISATION_CHANGES := --changes $(BUILD)/eco/eco_changes.txt

# Close-up of the new cells (red) and of the places of the removed ones
# (blue). The scan_mode inverter of the new reset mux lies outside it.
doc/pd_analyzer_eco_cells.png: $(BUILD)/final/$(DESIGN).def $(BUILD)/eco/eco_changes.txt scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(BUILD)/final/$(DESIGN).def --start $(RELEASE_BUILD)/final/$(DESIGN).def \
	  --changes $(BUILD)/eco/eco_changes.txt --lef $(SC_LEF) --area 700 540 870 680 --output $@

picture: doc/pd_analyzer_eco_cells.png
