# Synthesis, layout, simulation and equivalence tools, with their options

THREADS ?= 4

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version 2>/dev/null | head -n 1)

# $(call synth,RUN_DIR): runs the synthesis script, which reads its settings
# from the environment. Only a clean end of the run record passes.
define synth
	cd $(1) && gatesyn --run-record synth.run.json $(CURDIR)/$(SYNTH_SCRIPT) \
	  >synth.log 2>&1 || { tail -n 30 synth.log; exit 1; }
endef

# Place and route
# laypnr takes OpenROAD's commands, so the stage scripts in flow/ run as
# written. Every stage starts a fresh session on the database of the stage
# before it.
PNR_TOOL := laypnr
PNR_VERSION = $(shell laypnr -version 2>/dev/null | head -n 1)

# $(call pnr,LOG,SCRIPT)
define pnr
	laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(1) $(2) >/dev/null \
	  || { tail -n 30 $(1); exit 1; }
endef

# $(call pnr_status,LOG,SCRIPT): the same, for a shell test of its status
define pnr_status
laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(1) $(2) >/dev/null 2>&1
endef

# Pictures come from OpenROAD's own viewer, which laypnr lacks.
# $(call picture,LOG,SCRIPT)
define picture
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -log $(1) $(2) >/dev/null
endef

# Simulation
SIM_TOOL := poppy
SIM_VERSION = $(shell poppy --version 2>/dev/null | head -n 1)

# Equivalence
# The checker refuses inputs in its own folder and any path through a
# symbolic link, so the job runs in the real folder behind build/ with its
# inputs one folder below.
EQCHECK_TOOL := eqcheck
EQCHECK_VERSION = $(shell eqcheck --version 2>/dev/null | head -n 1)
EQCHECK_BUDGET_S := 1500
# An unknown value of the RTL is held to one reading (free): the netlist
# must agree whatever that value is. dont_care would let it stand for any.
EQCHECK_GOLDEN_X := free

# Reference of the RTL, with the scan outputs removed since the RTL ties them.
# $(call equiv_reference,OUT,TAPS_WORD)
define equiv_reference
	gatesyn ref --top $(DESIGN) $(if $(2),-G $(2)) --remove-port scan_out \
	  $(foreach lib,$(LIB_SLOW) $(MACRO_LIBS_SLOW),--lib $(lib)) \
	  --findings $(1).findings -o $(1) $(RTL_FILES) >$(1).log 2>&1 \
	  || { tail -n 20 $(1).log; exit 1; }
endef

# $(call equiv_check,DIR): DIR holds in/ with ref.v, net.v and stages/
define equiv_check
	cd $(1) && sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(LIB_SLOW) $(MACRO_LIBS_SLOW)))|' \
	  -e 's|@TOP@|$(DESIGN)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@GOLDEN_X@|$(EQCHECK_GOLDEN_X)|' \
	  $(CURDIR)/tools/equivalence_job.yaml >job.yaml
	cd $(1) && eqcheck --config job.yaml >eqcheck.log 2>&1; status=$$?; \
	  tail -n 5 $(1)/eqcheck.log; test $$status -eq 0
endef

comma := ,
space := $(empty) $(empty)
