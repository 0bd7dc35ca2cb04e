# ==========================================================================
# route.tcl  Global and detailed routing, antennas and fill of polcalock
# ==========================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_corners 7_cts
read_modes 1
set_dont_use $dont_use_cells
set report_dir $layout_dir/reports
file mkdir $report_dir

# ==========================================================================
# Global routing
# ==========================================================================

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route"
report_scenes

# Repair on the global routes, then route what the repair changed. The
# load margin covers the extracted wires: without it two SRAM outputs
# ended 7% over their 64 fF limit.
global_route -start_incremental
repair_design -cap_margin 15
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
repair_static_nets
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
global_connect

estimate_parasitics -global_routing
puts "global route, repaired"
report_scenes

# ==========================================================================
# Antennas and fill
# ==========================================================================

repair_antennas $antenna_diode
check_placement -verbose
check_antennas -report_file $report_dir/antennas_global.rpt

# Fill cells only, since decap cells break the kit's Metal1 rules
filler_placement $fill_cells
global_connect
check_placement -verbose

# ==========================================================================
# Detailed routing
# ==========================================================================

route_detail

# ==========================================================================
# Repair on the extracted wires
# ==========================================================================

# Hold into the SRAMs and the spread of the clock tree read worse on the
# extracted wires than on the estimates, so the skew trim and the repair
# of both checks run again on each corner's extraction. Nets whose pins
# changed or moved lose their wires and are routed again.

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} { continue }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# One round of trim and repair on the extracted wires, and the routing of
# what it changed
proc routed_repair {round} {
    set block [ord::get_db_block]
    set pins_before [net_pins]
    set cells_before [llength [$block getInsts]]
    remove_fillers
    global_route -start_incremental
    extract_routed
    puts "routed, round $round"
    report_scenes
    trim_skew [get_clocks core_clk] {}
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin {*}$::hold_options
    repair_static_nets
    detailed_placement
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose

    set rerouted 0
    dict for {name terms} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} { continue }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    global_route -end_incremental -congestion_report_file $::report_dir/congestion_routed_repair.rpt
    route_detail
    puts [format "routed repair, round %d: %d cells added, %d nets routed again" \
        $round [expr {[llength [$block getInsts]] - $cells_before}] $rerouted]
}

# The second round trims what the routing of the first moved.
routed_repair 1
routed_repair 2

set antennas [check_antennas -report_file $report_dir/antennas.rpt]
if {$antennas > 0} {
    repair_antennas $antenna_diode
    detailed_placement
    global_connect
    route_detail
    set antennas [check_antennas -report_file $report_dir/antennas.rpt]
}
drt::check_drc -output_file $report_dir/drc.rpt
set file [open $report_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file

# ==========================================================================
# Results
# ==========================================================================

# Written before any extraction
save_stage 8_route
write_db  $layout_dir/final.odb
write_def $layout_dir/final.def

set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} { lappend fillers [$master getName] }
    }
}
write_verilog -remove_cells $fillers $layout_dir/final.v

report_stage route
puts [format "antenna violations %8d" $antennas]
puts [format "DRC violations     %8d" $violations]
