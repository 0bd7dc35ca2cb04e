# ==========================================================================
# bist.sdc  Memory BIST mode of polcalock_chip
# ==========================================================================

# The folder of this file, unless POLCALOCK_CONSTRAINTS names another
if {[info exists ::env(POLCALOCK_CONSTRAINTS)]} {
    set constraints $::env(POLCALOCK_CONSTRAINTS)
} else {
    set constraints [file dirname [info script]]
}

source $constraints/clocks_func.tcl

# Test mode off, so the clock muxes pass rx_clk and spi_sclk.
set_case_analysis 0 [get_ports test_mode]

# Scan shift off, so every flip-flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

# The board holds the scan inputs low outside test, and only the chains
# read them.
set_case_analysis 0 [get_ports {scan_in[*]}]

# BIST_CTRL.ENABLE on. The macros' Liberty has no arc from A_BIST_EN, so
# the constant goes on the register that drives every A_BIST_EN and the
# collars' multiplexers.
set_case_analysis 1 [get_pins {u_core.u_register_file.bist_enable_q*/Q}]

source $constraints/board.tcl
source $constraints/transceiver.tcl
source $constraints/dac.tcl
source $constraints/spi.tcl
source $constraints/host.tcl
source $constraints/crossings.tcl
source $constraints/resets.tcl
