# ==========================================================================
# place.tcl  Regions and timing-driven global placement of polcalock
# ==========================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_stage 3_pdn
read_timing
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Floorplan landmarks
# ==========================================================================

proc box_um {object} {
    set box [$object getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
    core_lx core_ly core_ux core_uy

foreach inst [$block getInsts] {
    if {[regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> index] && [[$inst getMaster] isBlock]} {
        set bank($index) [box_um $inst]
    }
}

# Top of the south band, sides of the central channel and top of the
# region that the south units take in it
set band_top     [expr {[lindex $bank(0) 1] - $macro_halo}]
set central_lx   [expr {[lindex $bank(0) 2] + $macro_halo}]
set central_ux   [expr {[lindex $bank(4) 0] - $macro_halo}]
set central_top  [lindex $bank(1) 1]
set timer_lx     [expr {$core_ux - $timer_corner}]
set south_boxes  [list [list $core_lx $core_ly $timer_lx $band_top] \
                       [list $central_lx $band_top $central_ux $central_top]]
set timer_boxes  [list [list $timer_lx $core_ly $core_ux $band_top]]

# ==========================================================================
# Regions
# ==========================================================================

# Members by the instance path of their unit. The placers keep every other
# cell out of a region, so the regions must not overlap.
proc unit_cells {prefix} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} { lappend cells $inst }
    }
    return $cells
}

proc make_region {name boxes cells} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
            [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells { $group addInst $inst }
    puts [format "region %-24s %6d cells" $name [llength $cells]]
}

# South band
set cells {}
foreach unit $south_units {
    lappend cells {*}[unit_cells u_core.$unit.]
}
make_region south_band $south_boxes $cells

set cells {}
foreach unit $timer_units {
    lappend cells {*}[unit_cells u_core.$unit.]
}
make_region south_timer $timer_boxes $cells

# Bank channels, one for each facing pair
foreach pair {0 1 2 3} {
    set lower [expr {2 * $pair}]
    set upper [expr {2 * $pair + 1}]
    set channel [list [lindex $bank($lower) 0] [expr {[lindex $bank($lower) 3] + $macro_halo}] \
                      [lindex $bank($upper) 2] [expr {[lindex $bank($upper) 1] - $macro_halo}]]
    set cells {}
    foreach unit $channel_units {
        foreach index [list $lower $upper] {
            lappend cells {*}[unit_cells u_core.$unit\[$index\].]
        }
    }
    make_region channel_$pair [list $channel] $cells
}

# ==========================================================================
# Clock muxes
# ==========================================================================

# Each mux stands on the first site inside the core in front of its pad,
# so its clock leaves the pad on the shortest wire.
foreach {name pad} $clock_muxes {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock mux $name is not in the netlist" }
    lassign [box_um [$block findInst $pad]] x0 y0 x1 y1
    set x [expr {min(max(($x0 + $x1) / 2, $core_lx), $core_ux)}]
    set y [expr {min(max(($y0 + $y1) / 2, $core_ly), $core_uy)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box yMin]] <= $y && $y < [um [$box yMax]] && [um [$box xMin]] <= $x && $x < [um [$box xMax]]} {
            set row_y [$box yMin]
            set orient [$row getOrient]
            set row_x [$box xMin]
            set site  [[$row getSite] getWidth]
        }
    }
    set column [expr {round(($x * $dbu - $row_x) / $site)}]
    $inst setOrient $orient
    $inst setLocation [expr {$row_x + $column * $site}] $row_y
    $inst setPlacementStatus FIRM
    puts [format "clock mux %-40s at %8.2f %8.2f" $name [um [expr {$row_x + $column * $site}]] [um $row_y]]
}

# ==========================================================================
# Placement
# ==========================================================================

global_placement -timing_driven -density $place_density
global_connect

# The regions guide global placement alone. Scan stitching, repair and the
# clock tree add cells that belong to no region, and these must be free to
# stand beside their loads.
foreach region [$block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

save_stage 4_place
report_stage place 1
