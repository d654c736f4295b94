# One RTL version of pd_analyzer, flat, with its comparison points marked

set top pd_analyzer
set output $::env(CONES_OUTPUT)

# Cells
# The tie cells and the mux come in with their Liberty functions. The clock
# gate has none there, so it is read again as a black box, like the SRAMs.
yosys read_liberty -ignore_miss_func $::env(CONES_LIBERTY)
yosys read_liberty -lib -nooverwrite $::env(CONES_LIBERTY)
foreach macro_liberty $::env(CONES_MACRO_LIBERTY) {
  yosys read_liberty -lib $macro_liberty
}

# RTL
yosys read_slang --threads 1 --top $top {*}$::env(CONES_RTL)
yosys hierarchy -check -top $top
yosys proc
yosys flatten
yosys opt_clean

# Assertions in the RTL play no part in the next state
yosys chformal -remove
yosys tee -q -o $output.memories.txt select -list t:\$mem*

# Registers
# They are marked before async2sync, which moves the flop behind a reset
# mux and leaves the register's name on the mux output.
yosys select -set registers t:\$*dff* t:\$*dlatch* t:\$*ff*
yosys setattr -set cone_register 1 @registers %x:+\[Q\] w:* %i

# The clocks stay out of the cones, so each flop's clock pin is listed for
# a comparison by name.
yosys select @registers
yosys write_rtlil -selected $output.clocks.il
yosys select -clear

# Resets and enables into logic
yosys async2sync
yosys dffunmap

# Black boxes
# Every remaining instance is a clock gate or an SRAM macro. Its inputs
# become outputs of the module, and so points of the comparison.
yosys expose -evert t:RM_IHPSG13_* t:sg13g2_*
yosys tee -q -o $output.left.txt select -list t:* t:\$* %d

yosys opt_clean
yosys select $top
yosys write_rtlil -selected $output.il
