# ==========================================================================
# common.tcl  Procedures shared by the layout stages
# ==========================================================================

# Database units to um and um2
proc um {value} {
    return [expr {double($value) / [[ord::get_db] getDbuPerMicron]}]
}

proc um2 {value} {
    set dbu [[ord::get_db] getDbuPerMicron]
    return [expr {double($value) / $dbu / $dbu}]
}

# Settings that only the place-and-route tool knows, from the make include
proc tool_settings {} {
    if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
        source $::env(LAYOUT_HOOKS)
    }
}

# Libraries and the database of an earlier stage
proc open_stage {stage} {
    foreach lib $::slow_libs { read_liberty $lib }
    read_db $::layout_dir/$stage.odb
    tool_settings
}

# Both corners' libraries and the database of an earlier stage. A cell's
# functions come from the slow library, its delays from each corner's own.
proc open_corners {stage} {
    foreach lib [concat $::slow_libs $::fast_libs] { read_liberty $lib }
    read_db $::layout_dir/$stage.odb
    tool_settings
}

# Every mode's constraints, each mode timed at both corners. Behind a
# clock tree the ports' budgets follow it.
proc read_modes {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    foreach mode $::timing_modes {
        read_sdc -mode $mode $::constraints_dir/$mode.sdc
    }
    foreach mode $::timing_modes {
        foreach corner $::corners {
            set names {}
            foreach lib [set ::${corner}_libs] { lappend names [file rootname [file tail $lib]] }
            define_scene ${mode}_$corner -mode $mode -liberty $names
        }
    }
    set_cut_resistance
    foreach mode $::timing_modes {
        foreach corner $::corners { set_corner_rc $corner ${mode}_$corner }
    }
    if {$tree_built} { propagate_clocks }
}

proc propagate_clocks {} {
    foreach mode $::timing_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::timing_modes 0]
}

# The constraints again, once the ports' budgets can follow the tree
proc reread_modes {} {
    set ::clock_tree_built 1
    foreach mode $::timing_modes {
        read_sdc -mode $mode $::constraints_dir/$mode.sdc
    }
}

# Cut resistance of the kit into the database, which the extractor reads
proc set_cut_resistance {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::cut_resistance { [$tech findLayer $layer] setResistance $ohms }
}

# Estimated wire values of one corner, in kohm and pF per um, for one scene
# or for all
proc set_corner_rc {corner {scene ""}} {
    set scale $::corner_cap_scale($corner)
    set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach {layer ohms farads} $::layer_rc_nominal {
        set_layer_rc -layer $layer -resistance [expr {$ohms / 1e3}] -capacitance [expr {$farads * $scale}] {*}$where
    }
    foreach {layer ohms} $::cut_resistance {
        if {$layer ne "Cont"} { set_layer_rc -via $layer -resistance [expr {$ohms / 1e3}] {*}$where }
    }
    foreach {kind values} [list -signal $::signal_wire_rc_nominal -clock $::clock_wire_rc_nominal] {
        lassign $values ohms farads
        set_wire_rc $kind -resistance [expr {$ohms / 1e3}] -capacitance [expr {$farads * $scale}] {*}$where
    }
}

# Corner of a library corner name such as slow_1p08V_125C
proc corner_of {name} {
    return [lindex [split $name _] 0]
}

# Routed wires extracted as sign-off extracts them, by OpenROAD's own
# extractor on the layout's DEF, since the router's extractor reads 4 %
# more capacitance. The nominal file is copied for each corner with its
# capacitance unit scaled. The port nets have no wires, only the pin
# shapes of pad and bond pad, whose capacitance the pads' Liberty already
# holds, so they are left out and keep the placement estimate.
proc extract_corners {corners} {
    set base $::layout_dir/routed
    write_def $base.def
    set ::env(EXTRACT_DEF) $base.def
    set ::env(EXTRACT_SPEF) $base.spef
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    exec $openroad -no_splash -exit [file join $::flow_dir extract.tcl] > $base.extract.log 2>@1

    set port_nets {}
    foreach port [get_ports *] {
        foreach net [get_nets -quiet -of_objects $port] { lappend port_nets [get_full_name $net] }
    }
    set file [open $base.spef]
    set text [read $file]
    close $file
    array set names {}
    foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
        set names($index) [string map {\\ {}} $name]
    }
    set kept {}
    set skip 0
    foreach line [split $text \n] {
        if {[regexp {^\*D_NET \*(\d+)} $line -> index]} {
            set skip [expr {[info exists names($index)] && $names($index) in $port_nets}]
        }
        if {!$skip} { lappend kept $line }
        if {$skip && [string match {\*END*} $line]} { set skip 0 }
    }
    set nominal [join $kept \n]
    if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} { error "no nominal capacitance unit in $base.spef" }

    set files {}
    foreach corner $corners {
        set scale $::corner_cap_scale([corner_of $corner])
        set spef ${base}_$corner.spef
        set file [open $spef w]
        puts $file [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
        close $file
        lappend files $corner $spef
    }
    estimate_parasitics -placement
    return $files
}

# Each scene's corner of the routed wires
proc extract_routed {} {
    foreach {corner spef} [extract_corners $::corners] {
        foreach mode $::timing_modes { read_spef -corner ${mode}_$corner $spef }
    }
}

# Rising insertion at a clock pin after the clock's own edge, midway
# between early and late, in the slow functional scene
proc insertion {pin clock} {
    with_output_to_variable text { report_arrival -scene func_slow -digits 4 $pin }
    set name [get_name $clock]
    foreach line [split $text \n] {
        if {[regexp "^\\($name (\[v^\])\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> edge early late]} {
            set time [expr {($early + $late) / 2}]
            if {$edge eq "v"} { set time [expr {$time - [get_property $clock period] / 2.0}] }
            return $time
        }
    }
    return ""
}

# Buffer that drives a register clock pin at some depth of its tree
proc ancestor {iterm depth} {
    set inst ""
    for {set level 0} {$level < $depth} {incr level} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return [expr {$level == $depth - 1 ? $inst : ""}] }
    }
    return $inst
}

proc branch_lags {clock depth} {
    set block [ord::get_db_block]
    set times {}
    set branches [dict create]
    foreach pin [all_registers -clock [get_name $clock] -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} { continue }
        set time [insertion $pin $clock]
        if {$time eq ""} { continue }
        lappend times $time
        set branch [ancestor [$block findITerm [get_full_name $pin]] $depth]
        if {$branch ne "" && [string match clkbuf_* [$branch getName]]} { dict lappend branches [$branch getName] $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set lags [dict create]
    dict for {name values} $branches {
        dict set lags $name [expr {[tcl::mathop::+ {*}$values] / double([llength $values]) - $mean}]
    }
    return [list $lags [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# Skew trim of one clock: a branch whose registers lie beyond the window
# from the clock's mean takes the next size of its buffer, weaker when
# early and stronger when late, first at the leaves and then one and two
# levels up, and keeps it only where its registers come nearer the mean.
# The refresh command brings the timer the new loads.
proc trim_skew {clock refresh} {
    foreach depth {1 2 3} {
        lassign [branch_lags $clock $depth] lags skew
        set resized {}
        dict for {name lag} $lags {
            if {abs($lag) <= $::skew_trim_window} { continue }
            set master [get_property [get_cells $name] ref_name]
            set index [lsearch $::skew_trim_sizes $master]
            if {$index < 0} { continue }
            set index [expr {$lag > 0 ? $index + 1 : $index - 1}]
            if {$index < 0 || $index >= [llength $::skew_trim_sizes]} { continue }
            replace_cell [get_cells $name] [lindex $::skew_trim_sizes $index]
            lappend resized $name $master $lag
        }
        {*}$refresh
        lassign [branch_lags $clock $depth] after
        set kept 0
        foreach {name master lag} $resized {
            if {abs([dict get $after $name]) < abs($lag)} { incr kept; continue }
            replace_cell [get_cells $name] $master
        }
        {*}$refresh
        lassign [branch_lags $clock $depth] lags trimmed
        puts [format "skew trim, depth %d: %d of %d resized branches kept, skew %.3f to %.3f ns" \
            $depth $kept [expr {[llength $resized] / 3}] $skew $trimmed]
    }
}

# Slew repair of the static nets. Every mode holds test_mode and scan_en by
# case analysis, so their nets carry no transition and repair_design passes
# them by, while sign-off judges their slew all the same. Timing repair
# had put the reset synchronizers' six test bypass selects behind one
# sg13g2_inv_1 (2.68 ns against 2.51). The case analysis is lifted for the
# repair and set again from each mode's SDC.
proc repair_static_nets {} {
    set ports {test_mode scan_en}
    set held [dict create]
    foreach mode $::timing_modes {
        set channel [open $::constraints_dir/$mode.sdc]
        set text [read $channel]
        close $channel
        foreach port $ports {
            if {![regexp "set_case_analysis (\[01\]) \\\[get_ports $port\\\]" $text -> value]} {
                error "$mode.sdc holds no case analysis of $port"
            }
            dict set held $mode $port $value
        }
    }
    foreach mode $::timing_modes {
        set_mode $mode
        foreach port $ports { unset_case_analysis [get_ports $port] }
    }
    set_mode [lindex $::timing_modes 0]
    repair_design -cap_margin 15
    foreach mode $::timing_modes {
        set_mode $mode
        foreach port $ports { set_case_analysis [dict get $held $mode $port] [get_ports $port] }
    }
    set_mode [lindex $::timing_modes 0]
}

# Detailed routing on the signal layers, markers into the report folder
proc route_detail {} {
    detailed_route \
        -output_drc $::report_dir/route_drc.rpt \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer [lindex [split $::signal_layers -] 1] \
        -verbose 1
}

# Worst endpoints of each mode, setup at the slow corner and hold at the
# fast one, for the comparison with sign-off
proc write_endpoints {report_dir} {
    file mkdir $report_dir
    foreach mode $::timing_modes {
        foreach {corner delay} {slow max fast min} {
            set scene ${mode}_$corner
            set out [open $report_dir/endpoints_$scene.tsv w]
            foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 500 \
                              -endpoint_path_count 1 -sort_by_slack] {
                puts $out [format "%s\t%.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
            }
            close $out
        }
    }
}

# Setup and hold of every scene
proc report_scenes {} {
    puts [format "%-16s %9s %11s %9s %11s" scene "setup ns" "setup TNS" "hold ns" "hold TNS"]
    foreach mode $::timing_modes {
        foreach corner $::corners {
            set scene ${mode}_$corner
            puts [format "%-16s %9.3f %11.3f %9.3f %11.3f" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
}

# Constraints and wire values for timing at the slow corner
proc read_timing {} {
    read_sdc $::sdc_file
    set_cut_resistance
    set_corner_rc slow
}

proc save_stage {stage} {
    file mkdir $::layout_dir
    write_db $::layout_dir/$stage.odb
    write_def $::layout_dir/$stage.def
}

# Area of the standard cells, flip-flops as found or priced as scan
# flip-flops, and of the macros
proc cell_areas {{price_scan 0}} {
    set db [ord::get_db]
    set block [[$db getChip] getBlock]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [um2 [expr {[$master getWidth] * [$master getHeight]}]]}]
            continue
        }
        if {![$master isCore] || [string match sg13g2_fill_* [$master getName]]} { continue }
        if {$price_scan && [info exists ::scan_master([$master getName])]} {
            set master [$db findMaster $::scan_master([$master getName])]
        }
        incr cells
        set cell_area [expr {$cell_area + [um2 [expr {[$master getWidth] * [$master getHeight]}]]}]
    }
    return [list $cells $cell_area $macro_area]
}

# Short report of a stage
proc report_stage {stage {placed 0}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [um2 [expr {[$core dx] * [$core dy]}]]
    lassign [cell_areas] cells cell_area macro_area
    puts ""
    puts "=== $stage"
    puts [format "die            %8.2f x %8.2f um" [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]]
    puts [format "core           %8.2f x %8.2f um" [um [$core dx]] [um [$core dy]]]
    puts [format "cells          %8d" $cells]
    puts [format "cell area      %11.0f um2" $cell_area]
    puts [format "macro area     %11.0f um2" $macro_area]
    puts [format "utilization    %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    if {$placed} {
        estimate_parasitics -placement
        report_worst_slack -max -digits 3
        report_tns -digits 3
        report_design_area
    }
}
