# ==========================================================================
# resets.tcl  Paths through the clears of every reset
# ==========================================================================

# Synthesis builds no reset trees and leaves the clears untimed. The layout
# and sign-off time through them, so that what a reset's assertion reaches
# beyond its own registers is checked like any data path.
if {[info exists ::env(POLCALOCK_SYNTHESIS)]} {
    return
}
set ::sta_preset_clear_arcs_enabled 1

namespace eval reset_paths {

    # Registers whose clear comes from one reset source, through its buffers
    proc reset_registers {source} {
        set registers {}
        set frontier [get_pins $source]
        while {[llength $frontier] > 0} {
            set next {}
            foreach pin $frontier {
                foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                    set cell [get_cells -of_objects $load]
                    if {[regexp {^sg13g2_(buf|dlygate|inv)} [get_property $cell ref_name]]} {
                        lappend next [get_pins -of_objects $cell -filter "direction == output"]
                    } elseif {[get_property $load lib_pin_name] eq "RESET_B"} {
                        lappend registers $cell
                    }
                }
            }
            set frontier $next
        }
        if {[llength $registers] == 0} {
            error "no register is cleared from $source"
        }
        return $registers
    }

    proc clear_pins {registers} {
        return [get_pins -of_objects $registers -filter "lib_pin_name == RESET_B"]
    }

    # Registers and gates that a clock gate's output clocks, through buffers
    proc gated_cells {gate} {
        set cells {}
        set frontier [get_pins -of_objects $gate -filter "direction == output"]
        while {[llength $frontier] > 0} {
            set next {}
            foreach pin $frontier {
                foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                    set cell [get_cells -of_objects $load]
                    if {[regexp {^sg13g2_(buf|inv)} [get_property $cell ref_name]]} {
                        lappend next [get_pins -of_objects $cell -filter "direction == output"]
                    } else {
                        lappend cells $cell
                    }
                }
            }
            set frontier $next
        }
        return $cells
    }

    # The engine's own registers, memories and clock gates, apart from the
    # registers that rst_n alone resets and the gates that clock them
    proc engine_cells {core_registers} {
        set core_names [dict create]
        foreach cell $core_registers { dict set core_names [get_full_name $cell] 1 }
        set units {u_core.gen_bank* u_core.gen_lane* u_core.u_agc.* u_core.u_cell_manager.*
                   u_core.u_decimator.* u_core.u_history_reader.* u_core.u_history_writer.*
                   u_core.u_kalman_filter.* u_core.u_peak_detector.* u_core.u_reference_sequencer.*
                   u_core.u_tracker.* u_core.u_window_rotator.*}
        set unit_names [dict create]
        foreach cell [get_cells $units] { dict set unit_names [get_full_name $cell] 1 }
        set own {}
        foreach cell [concat [all_registers -cells] [get_cells $units -filter "ref_name =~ RM_IHPSG13*"]] {
            set name [get_full_name $cell]
            if {[dict exists $unit_names $name] && ![dict exists $core_names $name]} {
                lappend own $cell
            }
        }
        foreach gate [get_cells $units -filter "ref_name =~ sg13g2_slgcp*"] {
            set clocks_core 0
            foreach cell [gated_cells $gate] {
                if {[dict exists $core_names [get_full_name $cell]]} { set clocks_core 1 }
            }
            if {!$clocks_core} { lappend own $gate }
        }
        return $own
    }

    proc apply {} {

        # ==================================================================
        # Chip reset
        # ==================================================================

        # rst_n asserts every reset at once. What its clears feed is taken
        # only while the chip is in reset, which the synchronized releases
        # end, and the registers without a reset are loaded again before
        # they are read.
        set_false_path -fall_from [get_ports rst_n]

        # A synchronizer's output never falls at a clock edge. Its second
        # stage loads the first, which is 0 only while the clear holds both.
        foreach domain {core engine rxpath_core rxpath timer} {
            set_false_path -from [get_pins u_core.u_reset.u_${domain}_reset_sync.stage2_q*/CLK] \
                -fall_through [get_pins u_core.u_reset.u_${domain}_reset_sync.u_cell/X]
        }

        # The SPI slave's ready flag falls only with rst_n, so its clear of
        # the shift logic never meets the output budget of spi_miso. The
        # crossing keeps a bound all the same: one core_clk period beyond it.
        set_max_delay 58.695 -ignore_clock_latency -from [get_pins u_core.u_reset.spi_ready_q*/CLK] \
            -to [get_ports spi_miso]

        # ==================================================================
        # Engine and receive-path resets
        # ==================================================================

        # CTRL.ENGINE_RESET and CTRL.RX_RESET, written at a core_clk edge
        set engine_reset [get_pins {u_core.u_register_file.ctrl_q[0]*/CLK}]
        set soft_resets [get_pins {u_core.u_register_file.ctrl_q[0]*/CLK u_core.u_register_file.ctrl_q[1]*/CLK}]
        set core_registers [reset_registers u_core.u_reset.u_core_reset_sync.u_cell/X]
        set engine_registers [reset_registers u_core.u_reset.u_engine_reset_sync.u_cell/X]
        set rxpath_core_registers [reset_registers u_core.u_reset.u_rxpath_core_reset_sync.u_cell/X]

        # A register that a soft reset clears stays cleared for two cycles at
        # least, held by the reset's synchronizer, so what it takes at the
        # edge after the write is cleared again. In the rx_clk domain the
        # crossing's bound stays instead.
        set_false_path -from $soft_resets -through [clear_pins $rxpath_core_registers] -to $rxpath_core_registers

        # ENGINE_RESET reaches the engine's own registers, memories and clock
        # gates only through the engine reset's synchronizer, and at the edge
        # after either change of the bit the engine is held in reset. Its
        # registers without a reset hold nothing across an engine reset: the
        # engine loads each again before reading it, as after rst_n. It
        # writes rows 0 to 17 of the cell state after the release, and a
        # search cut by the reset leaves the trace undefined.
        set_false_path -from $engine_reset -to [engine_cells $core_registers]

        # The sample FIFO's read word is loaded at every core_clk edge and
        # used only while fifo_valid is set, which the same reset clears, so
        # the word taken at the edge after the write is never used.
        set_false_path -from $soft_resets \
            -through [clear_pins [concat $engine_registers $rxpath_core_registers]] \
            -to [get_cells u_core.u_sample_fifo.fifo_word*]
    }
}

reset_paths::apply
