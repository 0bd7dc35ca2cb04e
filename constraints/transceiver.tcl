# ==========================================================================
# transceiver.tcl  DDR sample input from the transceiver
# ==========================================================================

# I is sampled on the rising edge and Q on the falling edge.
set_input_delay -clock rx_clk -max 6.5 [get_ports {rx_data[*]}]
set_input_delay -clock rx_clk -min 2.0 [get_ports {rx_data[*]}]
set_input_delay -clock rx_clk -clock_fall -add_delay -max 6.5 [get_ports {rx_data[*]}]
set_input_delay -clock rx_clk -clock_fall -add_delay -min 2.0 [get_ports {rx_data[*]}]

set_input_delay -clock rx_clk -max 6.5 [get_ports rx_frame]
set_input_delay -clock rx_clk -min 2.0 [get_ports rx_frame]
