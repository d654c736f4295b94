# Path picture of a routed database under the 130 MHz grade's constraints

# The database and its slow and fast SPEF come from one final folder, the
# release 1.1 layout's by default.
GRADE_PATHS_INPUT ?= build/$(DESIGN)_eco/final
GRADE_PATHS_SDC := constraints/$(DESIGN)_130.sdc
GRADE_PATHS_DIR := build/grade_paths
GRADE_PATHS_FILES := $(foreach file,$(DESIGN).odb $(DESIGN)_slow.spef $(DESIGN)_fast.spef,$(GRADE_PATHS_INPUT)/$(file))

.PHONY: grade-paths
grade-paths: $(GRADE_PATHS_FILES) $(GRADE_PATHS_SDC) flow/grade_paths.tcl
	rm -rf $(GRADE_PATHS_DIR) && mkdir -p $(GRADE_PATHS_DIR)
	INPUT_DB=$(GRADE_PATHS_INPUT)/$(DESIGN).odb SPEF_SLOW=$(GRADE_PATHS_INPUT)/$(DESIGN)_slow.spef \
	  SPEF_FAST=$(GRADE_PATHS_INPUT)/$(DESIGN)_fast.spef SDC_FILE=$(abspath $(GRADE_PATHS_SDC)) OUTPUT_DIR=$(GRADE_PATHS_DIR) \
	  $(call pnr,$(GRADE_PATHS_DIR)/grade_paths.log,flow/grade_paths.tcl)
	@cat $(GRADE_PATHS_DIR)/summary.txt
