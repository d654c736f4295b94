# REVISION testbench in poppy, on the RTL and on a netlist

REVISION_BENCH_DIR = $(BUILD)/revision_bench
REVISION_NETLIST ?= $(BUILD)/final/$(DESIGN).v
REVISION_EXPECTED ?= 0104
REVISION_PLUSARGS = +revision=$(REVISION_EXPECTED) +period_ns=$(CORE_PERIOD_NS)

# $(call revision_run,FILES,LOG)
# The RTL holds kit cells and SRAM wrappers, so it runs on the same models
# and options as a netlist. Only a run whose last BENCH line is BENCH PASS
# passes.
define revision_run
	@mkdir -p $(REVISION_BENCH_DIR)
	$(call sim_netlist,pd_revision_tb,$(1) tb/pd_revision_tb.sv,$(REVISION_PLUSARGS)) >$(2) 2>&1 \
	  || { grep -e '^ERROR' -e '^BENCH' $(2) | tail -n 20; echo "$@: failed, see $(2)"; exit 1; }
	@grep '^BENCH ' $(2) | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { tail -n 20 $(2); echo "$@: no BENCH PASS in $(2)"; exit 1; }
	@echo "$@: BENCH PASS, see $(2)"
endef

.PHONY: revision-bench revision-bench-netlist

revision-bench: $(RTL_FILES) tb/pd_revision_tb.sv
	$(call revision_run,$(RTL_FILES),$(REVISION_BENCH_DIR)/rtl.log)

# The netlist is no prerequisite, so that the run never starts synthesis or
# layout. The log is named after the netlist's folder (final, synth).
revision-bench-netlist: tb/pd_revision_tb.sv
	@test -f $(REVISION_NETLIST) || { echo "$@: no netlist at $(REVISION_NETLIST)"; exit 1; }
	$(call revision_run,$(REVISION_NETLIST),$(REVISION_BENCH_DIR)/netlist_$(notdir $(patsubst %/,%,$(dir $(REVISION_NETLIST)))).log)

# A change in metal on the final netlist: bit 0 moved to its tie-high, so
# that REVISION reads 0x0105, which the bench must then see, while the
# unchanged netlist must fail the same expectation.
.PHONY: revision-metal-change
revision-metal-change: tb/pd_revision_tb.sv tests/cases/revision_metal_change.py
	@mkdir -p $(REVISION_BENCH_DIR)
	python3 tests/cases/revision_metal_change.py $(REVISION_NETLIST) $(REVISION_BENCH_DIR)/metal_0105.v --set 0=1
	$(MAKE) --no-print-directory revision-bench-netlist REVISION_NETLIST=$(REVISION_BENCH_DIR)/metal_0105.v REVISION_EXPECTED=0105
	@if $(MAKE) --no-print-directory revision-bench-netlist REVISION_EXPECTED=0105 >$(REVISION_BENCH_DIR)/unchanged_0105.log 2>&1; then \
	  echo "$@: the unchanged netlist passed as 0x0105"; exit 1; fi
	@grep -q 'expected 00000105' $(REVISION_BENCH_DIR)/unchanged_0105.log $(REVISION_BENCH_DIR)/netlist_final.log \
	  || { echo "$@: the unchanged netlist failed without the REVISION miss"; exit 1; }
	@echo "$@: 0x0105 after the change, and the unchanged netlist refused as 0x0105"
