# ==========================================================================
# synth.tcl  gatesyn synthesis of polcalock_chip
# ==========================================================================

# Run from the project root: gatesyn tools/synth.tcl [SOURCES..]
# Without sources, every rtl/*.sv is read, the package first.

set top polcalock_chip
set out build/synth
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}

set sources $argv
if {![llength $sources]} {
    set packages [lsort [glob rtl/*_pkg.sv]]
    set sources $packages
    foreach file [lsort [glob rtl/*.sv]] {
        if {$file ni $packages} { lappend sources $file }
    }
}
file mkdir $out

# ==========================================================================
# Libraries
# ==========================================================================

# The first library sets the time unit, so the macros come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF gives the wires, in place of the wire load model.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Pads would serve as buffers, and clock gates come only from clock_gate.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
}

# ==========================================================================
# Settings
# ==========================================================================

# Every register of the RTL keeps its name and polarity, also constant and
# equal ones, so that sign-off pairs them one to one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_thread_count 8

# Units are kept as modules across optimization and written flat, so every
# cell name begins with the instance path of its unit.
set_keep_hierarchy -all -across

# ==========================================================================
# Design and constraints
# ==========================================================================

read_rtl -top $top -include rtl {*}$sources

# The constraints name cells by the flat netlist's dotted paths, while the
# kept modules are joined by a slash during synthesis. A copy with the
# paths rewritten is read instead.
file mkdir $out/constraints
foreach file [glob constraints/*.sdc constraints/*.tcl] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {\m(u_[a-z0-9_]+(?:\[[0-9]+\])?)\.(?=[a-z])} $text {\1/} text
    set channel [open $out/constraints/[file tail $file] w]
    puts -nonewline $channel $text
    close $channel
}
set env(POLCALOCK_CONSTRAINTS) $out/constraints
set env(POLCALOCK_SYNTHESIS) 1
read_sdc $out/constraints/func.sdc

# Clock gates and clock muxes of the wrappers stay as instantiated, also a
# gate that is always on.
set wrapper_cells [get_cells -hierarchical -quiet *u_cell]
if {![llength $wrapper_cells]} {
    error "no wrapper cell u_cell in the design"
}
set_dont_touch $wrapper_cells

synthesize -stages $out/stages
report_results

# ==========================================================================
# Results
# ==========================================================================

write_netlist -flat -paths $out/polcalock.v
write_hints $out/hints
write_reference -findings $out/reference.findings $out/reference.v
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 200 > $out/paths.txt

# Cell counts by unit
# Buffers and ties are counted apart, and every flip-flop is also priced as
# the scan flip-flop that replaces it after the floorplan.
set scan_area [get_property [get_lib_cells sg13g2_sdfrbpq_1] area]
set kinds {logic flop latch buffer tie pad macro}
array set count {}
array set area {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set type [get_property $cell ref_name]
    set parts [split $name ./]
    if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
        set unit [lindex $parts 1]
    } elseif {[string match u_pad_* $name]} {
        set unit pads
    } elseif {[llength $parts] > 1} {
        set unit [lindex $parts 0]
    } else {
        set unit top
    }
    regsub {\[[0-9]+\]$} $unit {[*]} unit
    if {[string match sg13g2_IOPad* $type]} {
        set kind pad
    } elseif {[string match RM_IHPSG13_* $type]} {
        set kind macro
    } elseif {[string match sg13g2_tie* $type]} {
        set kind tie
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[regexp {^sg13g2_s?df} $type]} {
        set kind flop
    } elseif {[regexp {^sg13g2_dl[hl]} $type]} {
        set kind latch
    } else {
        set kind logic
    }
    foreach key [list $unit total] {
        incr count($key,$kind)
        set area($key,$kind) [expr {[get_property $cell area] + ([info exists area($key,$kind)] ? $area($key,$kind) : 0.0)}]
    }
}

set units [lsort -unique [lmap key [array names count] { lindex [split $key ,] 0 }]]
set units [concat [lsearch -all -inline -not -exact $units total] total]
set report [open $out/cell_counts.txt w]
puts $report [format "%-26s %7s %6s %6s %7s %5s %4s %6s %11s %11s %11s" \
    unit logic flop latch buffer tie pad macro cell_um2 scan_um2 macro_um2]
foreach unit $units {
    set row {}
    set sums {}
    foreach kind $kinds {
        lappend row [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
        dict set sums $kind [expr {[info exists area($unit,$kind)] ? $area($unit,$kind) : 0.0}]
    }
    set cell_area [expr {[dict get $sums logic] + [dict get $sums flop] + [dict get $sums latch] \
        + [dict get $sums buffer] + [dict get $sums tie]}]
    set scan_cell_area [expr {$cell_area - [dict get $sums flop] + [lindex $row 1] * $scan_area}]
    puts $report [format "%-26s %7d %6d %6d %7d %5d %4d %6d %11.1f %11.1f %11.1f" \
        $unit {*}$row $cell_area $scan_cell_area [dict get $sums macro]]
}
close $report
