# ==========================================================================
# clear_paths.tcl  Routed slack of the paths through the resets' clears
# ==========================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_corners 8_route
read_modes 1

# Planted fault: the clears left untimed
if {[info exists ::env(CLEAR_PATHS_FAULT)]} { set ::sta_preset_clear_arcs_enabled 0 }
extract_routed

# Sources whose assertion clears registers outside their own reset
set sources [dict create \
    ENGINE_RESET [get_pins {u_core.u_register_file.ctrl_q[0]*/CLK}] \
    RX_RESET     [get_pins {u_core.u_register_file.ctrl_q[1]*/CLK}] \
    spi_cs_n     [get_ports spi_cs_n]]
set clears [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == RESET_B"]

set report_dir $layout_dir/reports
file mkdir $report_dir
set out [open $report_dir/clear_paths.txt w]
puts $out "# [string repeat = 74]"
puts $out "# clear_paths.txt  Routed slack through the clears, by flow/clear_paths.tcl"
puts $out "# [string repeat = 74]"
puts $out "# Worst slack of the paths from each source through a register's clear"
puts $out "# to a data pin, a memory pin or a clock gate, extracted wires, in ns."
puts $out [format "%-16s %-13s %9s %9s %7s  %s" scene source setup hold paths "worst setup endpoint"]

set failed 0
set missing 0
foreach mode $timing_modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        dict for {name source} $sources {
            set worst {}
            foreach delay {max min} {
                set paths [find_timing_paths -scenes $scene -path_delay $delay -from $source -through $clears \
                    -group_path_count 100000 -endpoint_path_count 1]
                set kept {}
                foreach path $paths {
                    set pin [get_property $path endpoint]
                    if {[get_property $pin lib_pin_name] ne "RESET_B"} { lappend kept $path }
                }
                dict set worst $delay $kept
            }
            set setup_paths [dict get $worst max]
            set hold_paths [dict get $worst min]
            if {[llength $setup_paths] == 0} {
                puts $out [format "%-16s %-13s %9s %9s %7d" $scene $name -- -- 0]
                if {$mode eq "func"} { set missing 1 }
                continue
            }
            set setup [get_property [lindex $setup_paths 0] slack]
            set hold [get_property [lindex $hold_paths 0] slack]
            set endpoint [get_full_name [get_property [lindex $setup_paths 0] endpoint]]
            puts $out [format "%-16s %-13s %9.3f %9.3f %7d  %s" $scene $name $setup $hold [llength $setup_paths] $endpoint]
            if {$setup < 0 || $hold < 0} { set failed 1 }
        }
    }
}

close $out
puts "=== clear paths"
set channel [open $report_dir/clear_paths.txt]
puts [read $channel]
close $channel
if {$failed} { error "a path through the clears misses its setup or hold" }

# Every source has paths in functional mode, or the clears are not timed.
if {$missing} { error "a source has no path through the clears in functional mode" }
