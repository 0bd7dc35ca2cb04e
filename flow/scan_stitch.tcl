# ==========================================================================
# scan_stitch.tcl  Four scan chains stitched by location
# ==========================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_stage 4_place
read_timing
set db    [ord::get_db]
set block [ord::get_db_block]

# ==========================================================================
# Netlist helpers
# ==========================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Clock root of a clock pin's net, through buffers, inverters and clock
# gates, up to a clock mux or a pad. Returns the root, the number of
# inversions and the nearest net of the root's own polarity.
proc trace_clock {net} {
    set inversions 0
    set path [list [list $net 0]]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { break }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} { error "open clock path at [$inst getName]" }
        lappend path [list $net $inversions]
    }
    foreach step $path {
        lassign $step upright count
        if {($inversions - $count) % 2 == 0} { break }
    }
    return [list $net $inversions $upright]
}

# A clock root is named after its pad, a clock mux after the pad of its
# functional input A0.
proc clock_label {net} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    if {[regexp {^u_pad_(.+)$} [$inst getName] -> port]} { return $port }
    set input [$inst findITerm A0]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_label [lindex [trace_clock [$input getNet]] 0]]
    }
    return [$net getName]
}

# ==========================================================================
# Scan flip-flops
# ==========================================================================

set scan_masters {}
foreach name [array names scan_master] { lappend scan_masters $scan_master($name) }

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} { continue }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} { error "[$inst getName] has no clock" }
    lassign [trace_clock $clock_net] root inversions upright
    if {![info exists label($root)]} { set label($root) [clock_label $root] }
    set name [$inst getName]
    set domain($name) $label($root)
    set falling($name) [expr {$inversions % 2}]
    set gate_net($name) $upright
    lassign [center_of $inst] x y
    set position($name) [list $x $y]
    lappend flops $name
}

# A synchronizer's first stage takes its data from another clock domain,
# or a constant in a reset synchronizer. The wrappers call it stage1_q.
proc first_stage {name} {
    if {[string match *stage1_q* $name]} { return 1 }
    set inst [[ord::get_db_block] findInst $name]
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    set source_name [$source getName]
    if {[info exists ::domain($source_name)] && $::domain($source_name) ne $::domain($name)} { return 1 }
    return 0
}

set flop_count [llength $flops]
puts "scan flip-flops $flop_count"
set first_stages 0
foreach name $flops {
    set sync($name) [first_stage $name]
    incr first_stages $sync($name)
}
puts "synchronizer first stages $first_stages"
foreach name $flops { incr domain_count($domain($name),$falling($name)) }
foreach key [lsort [array names domain_count]] {
    lassign [split $key ,] root edge
    puts [format "  %-40s %-8s %6d" $root [expr {$edge ? "falling" : "rising"}] $domain_count($key)]
}

# ==========================================================================
# Chains by location
# ==========================================================================

# The core splits at the median row into a south and a north half, and
# each half at its median column, so the four chains differ by one flop
# at most. Chain 0 takes the south-west, 1 the south-east, 2 the
# north-west and 3 the north-east.
proc sorted_by {axis names} {
    set keyed {}
    foreach name $names { lappend keyed [list [lindex $::position($name) $axis] $name] }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] { lappend sorted [lindex $item 1] }
    return $sorted
}

set sorted [sorted_by 1 $flops]
set half [expr {($flop_count + 1) / 2}]
set groups {}
foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set part [sorted_by 0 $part]
    set middle [expr {([llength $part] + 1) / 2}]
    lappend groups [lrange $part 0 [expr {$middle - 1}]] [lrange $part $middle end]
}

# Within a chain the falling-edge flops lead, then the rest by clock
# domain, so that each domain is one stretch. The constraints bound only
# crossings to and from core_clk, the domain of most flops, so every other
# stretch borders on a core_clk stretch. A stretch runs in rows of 40 um,
# alternately east and west.
foreach name $flops { incr flops_in($domain($name)) }
set primary ""
foreach root [array names flops_in] {
    if {$primary eq "" || $flops_in($root) > $flops_in($primary)} { set primary $root }
}

set band [expr {40 * [$db getDbuPerMicron]}]
proc serpentine {names} {
    set keyed {}
    foreach name $names {
        lassign $::position($name) x y
        set row [expr {$y / $::band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $name]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend sorted [lindex $item 2] }
    return $sorted
}

proc chain_order {group} {
    array set stretch {}
    foreach name $group { lappend stretch($::falling($name),$::domain($name)) $name }
    set stretches {}
    foreach key [lsort [array names stretch 1,*]] { lappend stretches $key }
    set rising {}
    foreach key [lsort [array names stretch 0,*]] {
        if {$key ne "0,$::primary"} { lappend rising $key }
    }

    # The first rising stretch continues the last falling domain, and the
    # core_clk stretch follows it.
    if {[llength $stretches]} {
        set carried "0,[lindex [split [lindex $stretches end] ,] 1]"
        set index [lsearch -exact $rising $carried]
        if {$index >= 0} {
            lappend stretches $carried
            set rising [lreplace $rising $index $index]
        }
    } elseif {[llength $rising]} {
        lappend stretches [lindex $rising 0]
        set rising [lrange $rising 1 end]
    }
    if {[info exists stretch(0,$::primary)]} { lappend stretches 0,$::primary }
    lappend stretches {*}$rising

    # No stretch ends on a synchronizer's first stage. Its output would
    # otherwise feed a lockup latch or the scan-out gate, a second load
    # beside the second stage.
    set order {}
    foreach key $stretches {
        set part [serpentine $stretch($key)]
        for {set i [expr {[llength $part] - 1}]} {$i >= 0 && $::sync([lindex $part $i])} {incr i -1} {}
        if {$i < 0} { error "stretch $key holds only first stages" }
        set part [linsert [lreplace $part $i $i] end [lindex $part $i]]
        lappend order {*}$part
    }
    return $order
}

# ==========================================================================
# Stitching
# ==========================================================================

set scan_en_net [net_of [[$block findInst u_pad_scan_en] findITerm p2c]]
set lockup_master [$db findMaster $lockup_master]
set tie_master    [$db findMaster $tie_high_master]
set chain_lines {}
set lockups_total 0

foreach chain {0 1 2 3} group $groups {
    set order [chain_order $group]
    set previous_net [net_of [[$block findInst u_pad_scan_in_$chain] findITerm p2c]]
    set previous ""
    set lockups 0
    set lines {}
    foreach name $order {
        set inst [$block findInst $name]

        # Lockup latch on the launching flop's clock, open in the half
        # period after its edge
        if {$previous ne "" && $domain($previous) ne $domain($name)} {
            incr lockups
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
            set tie   [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_$lockups]
            set tie_net [odb::dbNet_create $block scan_lockup_high_${chain}_$lockups]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect $gate_net($previous)
            set latch_net [odb::dbNet_create $block scan_lockup_out_${chain}_$lockups]
            [$latch findITerm Q] connect $latch_net
            lassign $position($previous) ax ay
            lassign $position($name) bx by
            place_near $latch [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]
            place_near $tie [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]
            set previous_net $latch_net
            lappend lines "  lockup [$latch getName] $domain($previous)"
        }

        [$inst findITerm SCD] connect $previous_net
        [$inst findITerm SCE] connect $scan_en_net
        set previous_net [net_of [$inst findITerm Q]]
        set previous $name
        lappend lines [format "  flop %s %s %s" $name $domain($name) [expr {$falling($name) ? "falling" : "rising"}]]
    }

    # The chain's tail replaces the tie on the scan-out gate.
    set out_net [[[$block findInst u_pad_scan_out_$chain] findITerm c2p] getNet]
    set gate [[driver_of $out_net] getInst]
    while {[string match sg13g2_buf_* [[$gate getMaster] getName]]} {
        set gate [[driver_of [[$gate findITerm A] getNet]] getInst]
    }
    set placeholder ""
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            set placeholder $iterm
        }
    }
    if {$placeholder eq ""} { error "scan_out\[$chain\] has no tied gate input" }
    set tie_net [$placeholder getNet]
    $placeholder disconnect
    $placeholder connect $previous_net
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[driver_of $tie_net] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    set length [llength $order]
    lappend chain_lines [format "chain %d u_pad_scan_in_%d u_pad_scan_out_%d %d %d" $chain $chain $chain $length $lockups]
    lappend chain_lines {*}$lines
    set chain_length($chain) $length
    incr lockups_total $lockups
    puts [format "chain %d: %5d flops, %d lockup latches, ends at %s" $chain $length $lockups $previous]
}

# ==========================================================================
# Scan enable tree
# ==========================================================================

# Every scan pin and the scan-out gates hang on a tree of buffers with at
# most scan_fanout loads each, built from the loads upward by halving the
# longer side of each group.
proc split_loads {loads} {
    if {[llength $loads] <= $::scan_fanout} { return [list $loads] }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $::load_position($load) 0]
        lappend ys [lindex $::load_position($load) 1]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach load $loads { lappend keyed [list [lindex $::load_position($load) $axis] $load] }
    set keyed [lsort -real -index 0 $keyed]
    set middle [expr {[llength $keyed] / 2}]
    set low {}
    set high {}
    foreach item [lrange $keyed 0 [expr {$middle - 1}]] { lappend low [lindex $item 1] }
    foreach item [lrange $keyed $middle end] { lappend high [lindex $item 1] }
    return [concat [split_loads $low] [split_loads $high]]
}

set loads {}
foreach iterm [$scan_en_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
        set load_position($iterm) [center_of [$iterm getInst]]
    }
}
set buffer_master [$db findMaster $scan_buffer]
set level 0
set scan_buffers {}
while {[llength $loads] > $scan_fanout} {
    incr level
    set next {}
    set index 0
    foreach group [split_loads $loads] {
        incr index
        set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
        set net [odb::dbNet_create $block scan_en_${level}_$index]
        [$buffer findITerm X] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            $load disconnect
            $load connect $net
            set sum_x [expr {$sum_x + [lindex $load_position($load) 0]}]
            set sum_y [expr {$sum_y + [lindex $load_position($load) 1]}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        place_near $buffer $x $y
        set input [$buffer findITerm A]
        $input connect $scan_en_net
        set load_position($input) [list $x $y]
        lappend next $input
        lappend scan_buffers [$buffer getName]
    }
    set loads $next
    puts "scan_en level $level: $index buffers"
}

global_connect

# The tree and the latches stay as built through the later repairs.
set_dont_touch [get_cells $scan_buffers]
set_dont_touch [get_cells -quiet scan_lockup_*]

# ==========================================================================
# Results
# ==========================================================================

set lengths {}
foreach chain {0 1 2 3} { lappend lengths $chain_length($chain) }
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]
puts [format "chain lengths %s, spread %.2f %%, %d lockup latches" $lengths [expr {100 * $spread}] $lockups_total]
if {$spread > $chain_tolerance} { error "the chains differ by more than [expr {100 * $chain_tolerance}] %" }

file mkdir $layout_dir
set chains_file [open $layout_dir/scan_chains.txt w]
puts $chains_file "# [string repeat = 74]"
puts $chains_file "# scan_chains.txt  Scan chains, written by flow/scan_stitch.tcl"
puts $chains_file "# [string repeat = 74]"
puts $chains_file "# chain INDEX SCAN_IN_PAD SCAN_OUT_PAD FLOPS LOCKUP_LATCHES, then each cell"
puts $chains_file "# from scan in to scan out: flop NAME CLOCK EDGE or lockup NAME CLOCK"
puts $chains_file [join $chain_lines \n]
close $chains_file

save_stage 5_stitch
report_stage stitch 1
