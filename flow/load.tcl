# Database of the stage before, with libraries, constraints and wire values
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

# A constraint that matches nothing stops the stage.
set SDC_MODE func
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*} $sdc_messages line]} {
  error "constraints: $line"
}
source $::env(RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Cells that repairs may not choose: plain flops after the scan swap, delay
# cells before hold repair, and cells that the kit keeps for other uses
set_dont_use {sg13g2_dfrbp* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
