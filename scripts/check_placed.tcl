# ==========================================================================
# check_placed.tcl  Macro legality and supply connection of a placed stage
# ==========================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set stage 6_detail_place
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
open_stage $stage

# A planted fault, to see the check fail
if {[info exists ::env(CHECK_FAULT)]} { source $::env(CHECK_FAULT) }

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}

# Macros
# Inside the core, on the manufacturing grid, placed and apart
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 10} {
    fail "macro count [llength $macros], expected 10"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
            && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supplies
# Every supply pin of every instance sits on a supply net of its kind
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} { continue }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] has no net"
        } elseif {[$net getSigType] ne $kind} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
        }
    }
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "supply net $net missing"
    } elseif {[catch {check_power_grid -net $net} message]} {
        fail "grid of $net: $message"
    }
}

# Placement of standard cells
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

puts [format "checked %d macros and %d supply pins of %s" [llength $macros] $supply_pins $stage]
if {$failures} {
    puts "CHECK FAIL $failures"
    exit 1
}
puts "CHECK PASS"
