# ==========================================================================
# scan_insert.tcl  Scan flip-flops in place of every flip-flop
# ==========================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_stage 1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# A scan flip-flop has two pins more, so each flip-flop is made anew under
# its own name, on its own nets. The scan pins stay open until the chains
# are stitched after placement.
array set swapped {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists scan_master($name)]} { continue }
    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_master($name)] $instance_name]
    foreach {pin net} $connections {
        set iterm [$scan_inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$scan_master($name) lacks pin $pin of $name"
        }
        $iterm connect $net
    }
    incr swapped($name)
}
global_connect

set total 0
foreach name [lsort [array names swapped]] {
    puts [format "%-20s -> %-20s %6d" $name $scan_master($name) $swapped($name)]
    incr total $swapped($name)
}
puts [format "scan flip-flops %30d" $total]

# No flip-flop without a scan twin may stay.
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no scan replacement"
    }
}

save_stage 2_scan
report_stage scan
