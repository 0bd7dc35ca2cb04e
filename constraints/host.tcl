# ==========================================================================
# host.tcl  Chip reset and interrupt
# ==========================================================================

# rst_n is asynchronous to every clock. Its assertion is bounded by one
# core_clk period to the reset synchronizers and to the flip-flops that it
# clears directly.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]

# The bound replaces the removal check, since the pin has no clock.
set_false_path -hold -from [get_ports rst_n]

# irq is a level that the host reads at any time. It gets the 12 ns clock
# to output of the timer pins, from its register.
set_max_delay 12.0 -ignore_clock_latency -to [get_ports irq]

# The host samples irq with no clock of ours, so there is no hold check.
set_false_path -hold -to [get_ports irq]
