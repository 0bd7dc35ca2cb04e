# ==========================================================================
# clocks_func.tcl  The three functional clocks at their pads
# ==========================================================================

create_clock -name core_clk -period 8.695  [get_ports core_clk]
create_clock -name rx_clk   -period 32.552 [get_ports rx_clk]
create_clock -name spi_sclk -period 100.0  [get_ports spi_sclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
