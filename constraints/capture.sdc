# ==========================================================================
# capture.sdc  Scan capture mode of polcalock_chip
# ==========================================================================

# The folder of this file, unless POLCALOCK_CONSTRAINTS names another
if {[info exists ::env(POLCALOCK_CONSTRAINTS)]} {
    set constraints $::env(POLCALOCK_CONSTRAINTS)
} else {
    set constraints [file dirname [info script]]
}

source $constraints/clocks_test.tcl

# Test mode on, so core_clk clocks every domain and the pin resets it.
set_case_analysis 1 [get_ports test_mode]

# Scan shift off, so every flip-flop captures its functional data and
# the paths between the former domains are timed on one clock.
set_case_analysis 0 [get_ports scan_en]

source $constraints/board.tcl
source $constraints/test.tcl
source $constraints/host.tcl
source $constraints/resets.tcl
