# ==========================================================================
# crossings.tcl  Bounds between the asynchronous clocks
# ==========================================================================

# Every crossing ends on a synchronizer, or on held data that a synchronized
# toggle or Gray pointer qualifies. One core_clk period bounds each, which
# keeps the bits of a Gray pointer within one cycle of each other.

# FIFO read pointer, FIFO request and the soft resets into rx_clk
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]

# The bound replaces hold, which has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# The held DAC word, timer step and toggle run from the Kalman filter on the
# north side to the output timer on the south side. The timer loads the word
# two rx_clk cycles after the synchronized toggle, so one rx_clk period
# bounds this route.
set_max_delay 32.552 -ignore_clock_latency -from [get_pins {u_core.u_kalman_filter.held_*/CLK}] -to [get_clocks rx_clk]

# FIFO write pointer, FIFO words, acknowledge and drop toggle into core_clk
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]

# The bound replaces hold, which has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# SPI request toggle with its held address and data into core_clk
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# The bound replaces hold, which has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# SPI response toggle with its held data and status into spi_sclk
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# The bound replaces hold, which has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# spi_cs_n into the core's sampler of the SPI reset: its 40 ns input budget
# and one core_clk period
set_max_delay 48.695 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_pins u_core.u_reset.u_cs_sync.stage1_q*/D]

# The bound replaces hold, which has no meaning between asynchronous clocks.
set_false_path -hold -from [get_ports spi_cs_n] -to [get_pins u_core.u_reset.u_cs_sync.stage1_q*/D]
