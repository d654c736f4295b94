# pd_analyzer constraints for the func and shift modes

# Mode
# Sign-off names the mode in SIGNOFF_MODE, the flow in SDC_MODE (Tcl or
# environment variable). Without either the functional mode is read.
set sdc_mode func
foreach name {SDC_MODE SIGNOFF_MODE} {
  if {[info exists ::$name]} {
    set sdc_mode [set ::$name]
  } elseif {[info exists ::env($name)]} {
    set sdc_mode $::env($name)
  }
}
if {$sdc_mode ni {func shift}} {
  error "pd_analyzer.sdc: unknown mode '$sdc_mode', expected func or shift"
}

# Core clock
# The one setting of the core clock: the period of clk_core in ns, 8.696
# (115 MHz) for releases 1.0 and 1.1. The 130 MHz grade's constraints,
# constraints/pd_analyzer_130.sdc, are this file with 7.692 here. Its setup
# uncertainty is 3% of the period to the ps (0.261 and 0.231 ns), and the
# bound on crossings and reset pins below is derived from it.
set core_period 8.696
set core_setup_uncertainty [format %.3f [expr {0.03 * $core_period}]]

# Crossings and reset pins are bounded ignoring clock latency, below the core
# period less the 0.5 ns skew budget of the clk_core tree, to the whole ns
# under it: floor(8.696 - 0.5) = 8.0 ns at 115 MHz, floor(7.692 - 0.5) = 7.0 ns
# at 130 MHz. The other clocks' periods (10, 50 ns) are longer.
set clock_skew_budget 0.5
set crossing_bound [expr {floor($core_period - $clock_skew_budget)}]

# Clocks
if {$sdc_mode eq "func"} {
  create_clock -name clk_core -period $core_period [get_ports clk_core]
  set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
  set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

  create_clock -name clk_adc -period 10.0 [get_ports clk_adc]
  set_clock_uncertainty -setup 0.300 [get_clocks clk_adc]
  set_clock_uncertainty -hold 0.050 [get_clocks clk_adc]

  create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
  set_clock_uncertainty -setup 1.500 [get_clocks ring_clk]
  set_clock_uncertainty -hold 0.050 [get_clocks ring_clk]
} else {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
  set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
  set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test control
if {$sdc_mode eq "func"} {
  # scan_en and scan_mode are held low in functional use. This selects the
  # functional clock at the three root muxes, opens nothing at the regional
  # gates and releases the resets through their synchronizers.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]

  # scan_in is held low in functional use, so the first flop of each chain
  # takes no data from the tester.
  set_case_analysis 0 [get_ports {scan_in[*]}]
} else {
  # Shifting holds scan_en and scan_mode high. The root muxes then select
  # scan_clk, every clock gate is open through its test pin, and the resets
  # pass straight from their pins.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set clock_ports [get_ports {clk_core clk_adc ring_clk scan_clk}]
set data_inputs [get_ports {rst_core_n rst_adc_n rst_ring_n adc_* drv_* dma_ready ring_in_* scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en scan_mode}]

set_load 0.010 [get_ports {ring_out_* scan_out[*]}]
set_load 0.030 [get_ports {dma_data[*] dma_valid}]

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, and from the clock's source before that.
source /opt/signoff/sdc.tcl

if {$sdc_mode eq "func"} {

  # Converter, west edge
  # The converter forwards clk_adc with its data, so these inputs are timed
  # against the clock at the pin and not at the registers.
  set converter_inputs [get_ports adc_*]
  set_input_delay -clock clk_adc -min 0.8 $converter_inputs
  set_input_delay -clock clk_adc -max 4.5 $converter_inputs

  # Drive timer, south edge
  set core_at_registers [at_mean_arrival clk_core]
  set drive_inputs [get_ports drv_*]
  set_input_delay {*}$core_at_registers -min 0.0 $drive_inputs
  set_input_delay {*}$core_at_registers -max 3.5 $drive_inputs

  # Host DMA, east edge
  set dma_inputs [get_ports dma_ready]
  set dma_outputs [get_ports {dma_data[*] dma_valid}]
  set_input_delay {*}$core_at_registers -min 0.0 $dma_inputs
  set_input_delay {*}$core_at_registers -max 3.9 $dma_inputs
  set_output_delay {*}$core_at_registers -min 0.0 $dma_outputs
  set_output_delay {*}$core_at_registers -max 3.9 $dma_outputs

  # Register ring, east edge
  set ring_at_registers [at_mean_arrival ring_clk]
  set ring_inputs [get_ports ring_in_*]
  set ring_outputs [get_ports ring_out_*]
  set_input_delay {*}$ring_at_registers -min 0.0 $ring_inputs
  set_input_delay {*}$ring_at_registers -max 17.5 $ring_inputs
  set_output_delay {*}$ring_at_registers -min 0.0 $ring_outputs
  set_output_delay {*}$ring_at_registers -max 17.5 $ring_outputs

  # Scan outputs, by the clock of their chain
  set adc_at_registers [at_mean_arrival clk_adc]
  set_output_delay {*}$adc_at_registers 0.0 [get_ports {scan_out[0]}]
  set_output_delay {*}$ring_at_registers 0.0 [get_ports {scan_out[1]}]
  set_output_delay {*}$core_at_registers 0.0 [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  # Nothing outside samples a chain's last flop while scan_en is low, so the
  # scan outputs have no setup requirement here. Their hold check stays.
  set_false_path -setup -to [get_ports {scan_out[*]}]

  # Resets
  # The reset pins are asynchronous. Each reaches the two stages of its own
  # domain's reset synchronizer and the first stage of the level synchronizers
  # in the domains that keep running. The bound (crossing_bound, above) keeps
  # every arrival within one core period, which the three-stage pointer and
  # toggle copies rely on, and a hold check has no edge to refer to.
  set reset_inputs [get_ports {rst_core_n rst_adc_n rst_ring_n}]
  set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
  # Hold of an asynchronous pin, see above
  set_false_path -hold -from $reset_inputs

  # Crossings
  # The three functional clocks are asynchronous. Each crossing goes through
  # a synchronizer of two or three stages, or is held data whose use waits
  # for one, so the paths are bounded below the shortest period, clk_core's,
  # by crossing_bound (above), ignoring both trees. That keeps the bits of a
  # Gray pointer or of a held word within one cycle of each other.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
  # FIFO pointers and pair words, clk_adc to clk_core: no common edge for hold
  set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]

  # FIFO read pointer and the armed level, clk_core to clk_adc: bounded as above
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
  # FIFO read pointer and the armed level: no common edge for hold
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

  # Ring request toggle and held request, ring_clk to clk_core: bounded as above
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
  # Ring request: no common edge for hold
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]

  # Ring answer toggle, read data and core ready, clk_core to ring_clk: bounded as above
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
  # Ring answer and core ready: no common edge for hold
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]

} else {

  # Tester, every timed port
  # While shifting the tester drives and strobes every port on scan_clk,
  # the resets included, since scan_mode takes them straight to the flops.
  set scan_at_registers [at_mean_arrival scan_clk]
  set shift_outputs [get_ports {dma_data[*] dma_valid ring_out_* scan_out[*]}]
  set_input_delay {*}$scan_at_registers -min 0.0 $data_inputs
  set_input_delay {*}$scan_at_registers -max 10.0 $data_inputs
  set_output_delay {*}$scan_at_registers -min 0.0 $shift_outputs
  set_output_delay {*}$scan_at_registers -max 10.0 $shift_outputs
}
