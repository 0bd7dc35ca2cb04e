# ==========================================================================
# pdn.tcl  Core ring, straps and macro grid of polcalock
# ==========================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_stage 2_scan

# ==========================================================================
# Supply pins
# ==========================================================================

# Standard cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}

# Pads, corners and fillers
add_global_connection -net VDD   -pin_pattern {^vdd$}
add_global_connection -net VSS   -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Core grid
# ==========================================================================

# The six core supply pairs feed the ring on the top metals. TopMetal1 and
# TopMetal2 straps carry it across the core, and Metal1 rails follow the
# rows with a via stack at each TopMetal1 strap. The rails set the pitch of
# TopMetal1: a 0.44 um rail has 0.31 ohm/um, and its drop grows with the
# square of the stack spacing. At 0.25 W a strap of each net every 100 um
# left the densest rows 5 % low, every 40 um under 2 %. The TopMetal2
# straps only spread the current across the core, and a narrower pitch
# gained nothing there.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset $topmetal1_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
    -offset $topmetal2_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ==========================================================================
# Macro grid
# ==========================================================================

# The macros bring VDD!, VDDARRAY! and VSS! up on upright Metal4 pins. Metal5
# stripes cross them, at a pitch under the 38 um height of the VDD! pins, and
# reach the TopMetal1 straps above.
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
    -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_stripe_width \
    -pitch $macro_stripe_pitch -offset $macro_stripe_offset
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# ==========================================================================
# North supply pads
# ==========================================================================

# pdngen joins only the east and west pads to the ring, by TopMetal2 wires
# that enter each pad from the core side. On the north edge such a wire
# would run upright. A VDD pad there takes a TopMetal2 wire from the outer
# VDD ring into its TopMetal2 pin, behind the pad's VSS band. A VSS pad
# takes a TopMetal1 wire from the inner VSS ring, over the VDD ring, onto
# the VSS band at its edge, with a cut array onto the ring.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [[ord::get_db] getDbuPerMicron]

proc north_ring {net} {
    set north ""
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} { continue }
            if {[[$box getTechLayer] getName] ne "TopMetal2"} { continue }
            if {$north eq "" || [$box yMax] > [$north yMax]} { set north $box }
        }
    }
    return $north
}

# Pin shapes of a pad on one layer, in die coordinates
proc pad_pin_boxes {inst pin layer} {
    set transform [$inst getTransform]
    set boxes {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} { continue }
            set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

# Widest free stretch of x in a window, clear of other nets' shapes
proc free_stretch {layer net x_low x_high y_low y_high spacing} {
    set blocked {}
    foreach other [[ord::get_db_block] getNets] {
        if {![$other isSpecial] || $other eq $net} { continue }
        foreach wire [$other getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} { continue }
                if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} { continue }
                if {[$box xMax] + $spacing <= $x_low || [$box xMin] - $spacing >= $x_high} { continue }
                lappend blocked [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
            }
        }
    }
    set best [list $x_low $x_low]
    set start $x_low
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span low high
        if {$low - $start > [lindex $best 1] - [lindex $best 0]} { set best [list $start $low] }
        if {$high > $start} { set start $high }
    }
    if {$x_high - $start > [lindex $best 1] - [lindex $best 0]} { set best [list $start $x_high] }
    return $best
}

set wire_width [expr {round($ring_width * $dbu)}]
set spacing    [expr {round($ring_spacing * $dbu)}]
set cuts       [expr {int(($ring_width - 1.1 - 0.9) / 1.96) + 1}]
set via_params [odb::new_dbViaParams]
$via_params setBottomLayer [$tech findLayer TopMetal1]
$via_params setCutLayer    [$tech findLayer TopVia2]
$via_params setTopLayer    [$tech findLayer TopMetal2]
$via_params setXCutSize 900
$via_params setYCutSize 900
$via_params setXCutSpacing 1060
$via_params setYCutSpacing 1060
$via_params setXBottomEnclosure 500
$via_params setYBottomEnclosure 500
$via_params setXTopEnclosure 550
$via_params setYTopEnclosure 550
$via_params setNumCutRows $cuts
$via_params setNumCutCols $cuts
set pad_via [odb::dbVia_create $block pad_ring_via]
$pad_via setViaParams $via_params

foreach inst [$block getInsts] {
    if {![regexp {^u_pad_(vdd|vss)_n\d+$} [$inst getName] -> supply]} { continue }
    set net [$block findNet [string toupper $supply]]
    set ring [north_ring $net]
    set pad_low [[$inst getBBox] yMin]
    set swire [odb::dbSWire_create $net ROUTED]
    if {$supply eq "vdd"} {
        lassign [lindex [lsort -real -index 1 [pad_pin_boxes $inst vdd TopMetal2]] 0] x_low y_low x_high y_high
        set center [expr {($x_low + $x_high) / 2}]
        set half   [expr {min($wire_width, $x_high - $x_low) / 2}]
        odb::dbSBox_create $swire [$tech findLayer TopMetal2] [expr {$center - $half}] [$ring yMin] \
            [expr {$center + $half}] $y_high STRIPE
    } else {
        lassign [lindex [lsort -real -index 1 [pad_pin_boxes $inst vss TopMetal1]] 0] x_low y_low x_high y_high
        lassign [free_stretch TopMetal1 $net $x_low $x_high [$ring yMin] $y_high $spacing] free_low free_high
        if {$free_high - $free_low < $wire_width} {
            error "no room for a TopMetal1 wire into [$inst getName]"
        }
        set center [expr {($free_low + $free_high) / 2}]
        set half   [expr {$wire_width / 2}]
        odb::dbSBox_create $swire [$tech findLayer TopMetal1] [expr {$center - $half}] [$ring yMin] \
            [expr {$center + $half}] $y_high STRIPE

        # Where the wire covers a strap of its own net, the strap's vias
        # already join the ring, and a second cut array on another grid
        # would break the cut spacing.
        set on_strap 0
        foreach wire [$net getSWires] {
            if {$wire eq $swire} { continue }
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} { continue }
                if {[$box getWireShapeType] ne "STRIPE" || [$box yMin] > [$ring yMin] || [$box yMax] < [$ring yMax]} { continue }
                if {[$box xMax] > $center - $half && [$box xMin] < $center + $half} { set on_strap 1 }
            }
        }
        if {!$on_strap} {
            odb::dbSBox_create $swire $pad_via $center [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE
        }
    }
    puts "[$inst getName] joined to the $supply ring"
}

# ==========================================================================
# Results
# ==========================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 3_pdn
report_stage pdn
