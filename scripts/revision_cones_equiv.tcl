# Register cones of two pd_analyzer versions, each point proven by SAT

set top pd_analyzer

# Versions
yosys read_rtlil $::env(CONES_OLD)
yosys rename $top gold
yosys read_rtlil $::env(CONES_NEW)
yosys rename $top gate

# Points that have no partner leave the comparison
foreach point $::env(CONES_UNPAIRED) {
  yosys delete -port $point
  yosys rename -hide $point
}

# Only registers and ports pair by name
yosys rename -hide w:* a:cone_register %d
yosys opt_clean

# Proof
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys tee -q -o $::env(CONES_STATUS) equiv_status
