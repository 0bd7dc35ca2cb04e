# ==========================================================================
# dac.tcl  DAC word, frame pulse and 1PPS outputs
# ==========================================================================

# 12 ns from rx_clk to the pins into 10 pF
set timer_outputs [get_ports {dac_data[*] dac_load frame_pulse pps}]

set_output_delay -clock rx_clk -max 20.552 $timer_outputs
set_output_delay -clock rx_clk -min 0.0    $timer_outputs
