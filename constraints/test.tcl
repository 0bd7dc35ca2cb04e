# ==========================================================================
# test.tcl  Tester budgets on core_clk in shift and capture
# ==========================================================================

# The tester drives and strobes every timed pin within its 50 ns cycle.
set tester_inputs [get_ports {rx_data[*] rx_frame spi_mosi spi_cs_n scan_in[*]}]
set tester_outputs [get_ports {dac_data[*] dac_load frame_pulse pps spi_miso scan_out[*]}]

set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0  $tester_inputs

set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0  $tester_outputs
