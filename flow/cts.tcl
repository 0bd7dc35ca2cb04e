# ==========================================================================
# cts.tcl  Clock trees, SRAM clock lead and timing repair of polcalock
# ==========================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_corners 6_detail_place
read_modes
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ==========================================================================
# Clock trees
# ==========================================================================

clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -balance_levels \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==========================================================================
# SRAM clock lead
# ==========================================================================

# Clock arrival at a pin in the slow functional scene, midway between its
# early and late edge, in ns
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene func_slow -digits 4 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_xy {pin} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Clock pins of the registers that drive a macro's inputs or capture its
# outputs
proc sram_registers {macro} {
    set clocks {}
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { lappend clocks $pin }
    }
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set clock [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
        if {[llength $clock]} { lappend clocks $clock }
    }
    return [lsort -unique $clocks]
}

# Lead of a macro's clock pin over the mean of its registers
proc sram_lead {macro} {
    set arrivals {}
    foreach pin $::sram_registers($macro) { lappend arrivals [clock_arrival $pin] }
    return [expr {[mean $arrivals] - [clock_arrival [get_pins [get_full_name $macro]/A_CLK]]}]
}

# Buffers of the core_clk tree with room for one load more: output pin,
# arrival, and the place of the load nearest to where the lead buffer
# would stand
proc tree_taps {} {
    set taps {}
    foreach inst [get_fanout -from [get_ports core_clk] -only_cells -flat] {
        if {![string match sg13g2_buf_* [get_property $inst ref_name]]} { continue }
        if {[string match sram_clock_* [get_full_name $inst]]} { continue }
        set output [get_pins [get_full_name $inst]/X]
        set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if {[llength $loads] >= $::cts_cluster_size} { continue }
        set places {}
        foreach load $loads { lappend places [pin_xy $load] }
        lappend taps [list $output [clock_arrival $output] $places]
    }
    return $taps
}

# The macros, their clock gates and their registers
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
}
foreach macro $macros {
    set clock_net [get_nets -of_objects [get_pins [get_full_name $macro]/A_CLK]]
    set gate [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
    set gate_pin($macro) [get_pins [get_full_name $gate]/CLK]
    set sram_registers($macro) [sram_registers $macro]
    set lead [sram_lead $macro]
    puts [format "%-48s %4d registers, lead %6.3f ns" [get_full_name $macro] \
        [llength $sram_registers($macro)] $lead]
}

# Each clock gate takes its clock through a branch of its own: a buffer at
# the gate, and a lead buffer beside a load of the tree net that it taps.
# The tap is chosen by trial among those within reach whose arrival lies
# ahead of the gate's target, and a buffer or two more at the gate trim an
# early tap.
set dbu [$block getDbUnitsPerMicron]

proc nearest_place {places x y} {
    set near ""
    foreach place $places {
        set distance [expr {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / double($::dbu)}]
        if {$near eq "" || $distance < $near} {
            set near $distance
            set near_place $place
        }
    }
    return [list $near $near_place]
}

proc move_buffer {name net place} {
    disconnect_pin [get_nets -of_objects [get_pins $name/A]] $name/A
    connect_pin $net $name/A
    set inst [[ord::get_db_block] findInst $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

# Cell between the net and the pin, placed at the pin
proc insert_cell {name master pin} {
    make_instance $name $master
    set net [make_net $name]
    set old [get_nets -of_objects $pin]
    disconnect_pin $old $pin
    connect_pin $net $pin
    connect_pin $net $name/X
    connect_pin $old $name/A
    set inst [[ord::get_db_block] findInst $name]
    $inst setLocation {*}[pin_xy $pin]
    $inst setPlacementStatus PLACED
}

proc measured_lead {macro} {
    estimate_parasitics -placement
    return [sram_lead $macro]
}

set taps [tree_taps]
set count 0
foreach macro $macros {
    set pin $gate_pin($macro)
    set lead [sram_lead $macro]
    set desired [expr {[clock_arrival $pin] - ($sram_clock_advance - $lead)}]
    set buffer sram_clock_$count
    incr count
    insert_cell ${buffer}_gate $sram_clock_buffer $pin
    insert_cell $buffer $sram_clock_buffer [get_pins ${buffer}_gate/A]
    lassign [pin_xy $pin] gate_x gate_y

    # Taps in reach, nearest to a typical branch delay first
    set candidates {}
    foreach tap $taps {
        lassign $tap output arrival places
        if {![llength $places]} { set places [list [pin_xy $output]] }
        lassign [nearest_place $places $gate_x $gate_y] distance place
        set ahead [expr {$desired - $arrival}]
        if {$distance > $sram_tap_radius || $ahead < 0.2 || $ahead > 1.0} { continue }
        lappend candidates [list [expr {abs($ahead - 0.45)}] $output $place]
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
        lassign $candidate rank output place
        move_buffer $buffer [get_nets -of_objects $output] $place
        set lead [measured_lead $macro]
        set miss [expr {$sram_clock_advance - $lead}]
        if {$miss > $sram_advance_window} { set miss [expr {2 * $miss}] }
        if {$best eq "" || abs($miss) < $best_miss} {
            set best [list $output $place]
            set best_miss [expr {abs($miss)}]
            set best_lead $lead
        }
    }
    if {$best eq ""} { error "no clock tap within $sram_tap_radius um of [get_full_name $pin]" }
    move_buffer $buffer [get_nets -of_objects [lindex $best 0]] [lindex $best 1]
    set lead [measured_lead $macro]

    # Trim an early tap
    set trims 0
    while {$lead > $sram_clock_advance + $sram_advance_window && $trims < 2} {
        insert_cell ${buffer}_trim_$trims sg13g2_buf_1 $pin
        incr trims
        set trimmed [measured_lead $macro]
        if {abs($trimmed - $sram_clock_advance) > abs($lead - $sram_clock_advance)} {
            remove_buffers [get_cells ${buffer}_trim_[expr {$trims - 1}]]
            set lead [measured_lead $macro]
            break
        }
        set lead $trimmed
    }
    puts [format "%-48s lead %6.3f ns, tap %s, %d trim buffers" [get_full_name $macro] \
        $lead [get_full_name [lindex $best 0]] $trims]
}

foreach macro $macros {
    puts [format "%-48s lead %6.3f ns" [get_full_name $macro] [sram_lead $macro]]
}
set_dont_touch [get_cells sram_clock_*]
estimate_parasitics -placement

# ==========================================================================
# Timing repair
# ==========================================================================

# Port budgets now count from the mean arrival of each tree.
reread_modes
estimate_parasitics -placement
report_scenes

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes
save_stage 7_cts
report_stage cts
