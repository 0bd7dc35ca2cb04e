# ==========================================================================
# spi.tcl  SPI host port in mode 0
# ==========================================================================

# Data in and chip select, sampled on the rising edge
set_input_delay -clock spi_sclk -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0  [get_ports {spi_mosi spi_cs_n}]

# Data out, launched on the rising edge
set_output_delay -clock spi_sclk -max 50.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]
