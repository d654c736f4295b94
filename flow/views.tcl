# Hand-off views of the final database at one corner
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

# Parasitics
# The kit's rules hold one model, so every corner gets the same extraction.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OUTPUT_DIR)/$::env(DESIGN)_$corner.spef
write_spef $spef
read_spef $spef

# Constraints
# The copy has no set_driving_cell lines, because the model would count the
# clock port's driver into every arc. The tree is built, so the clocks are
# propagated and the model carries their latency inside the block.
set ::clock_tree_built 1
set SDC_MODE func
tee -variable sdc_messages [list read_sdc $::env(VIEW_SDC)]
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*} $sdc_messages line]} {
  error "constraints: $line"
}

# Timing model
write_timing_model -library_name $::env(DESIGN)_$corner $::env(OUTPUT_DIR)/$::env(DESIGN)_$corner.lib

# Abstract
# One abstract serves all corners, so the slow session writes it. Each layer
# that the block uses is blocked over its whole area. The chip reaches the
# signal pins at the edges and the supply pins from TopMetal2.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_DIR)/$::env(DESIGN).lef
}
