# ==========================================================================
# clocks_test.tcl  Tester clock on core_clk for shift and capture
# ==========================================================================

# In test mode the clock muxes give every domain core_clk, so rx_clk and
# spi_sclk get no clock.
create_clock -name core_clk -period 50.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
