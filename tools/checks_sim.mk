# Simulator runs for the netlist checks in checks.mk

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELL_MODELS := \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAM_MODELS := \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Netlists run from X in four states, without cell delays
SIM_NETLIST := poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --threads 4 \
  $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS)

# $(call sim_netlist,TOP,FILES,PLUSARGS)
sim_netlist = $(SIM_NETLIST) --top $(1) $(2) $(3)

# $(call sim_activity,TOP,FILES,PLUSARGS,SAIF,SCOPE,FROM_NS,TO_NS,LOG)
# Net activity of SCOPE as SAIF, from FROM_NS to TO_NS. poppy has no end time
# for its activity, so -timeout stops the run at TO_NS, and the status file
# must then say timeout: a run that ends earlier has failed or left the window
# short. Ticks are picoseconds under 1ns/1ps.
sim_activity = $(SIM_NETLIST) --top $(1) $(2) $(3) --activity $(4) --activity-scope $(5) \
  --activity-from $$(awk "BEGIN {printf \"%d\", $(6) * 1000}") \
  -timeout $$(awk "BEGIN {printf \"%d\", $(7) * 1000}") \
  --status $(8).status --status-ended >$(8) 2>&1; \
  grep -q '^timeout ' $(8).status \
  || { tail -n 20 $(8); cat $(8).status; echo "the run ended before $(7) ns"; rm -f $(4); exit 1; }
