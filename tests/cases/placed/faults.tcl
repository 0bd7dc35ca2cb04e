# ==========================================================================
# faults.tcl  Planted faults for the placed-design check
# ==========================================================================

set block [ord::get_db_block]

# Bank 1 moved onto bank 0
set bank0 [$block findInst {u_core.gen_bank\[0\].u_bank.u_sram}]
set bank1 [$block findInst {u_core.gen_bank\[1\].u_bank.u_sram}]
$bank1 setPlacementStatus PLACED
$bank1 setLocation {*}[$bank0 getLocation]
$bank1 setPlacementStatus FIRM

# One cell's ground pin taken off its net
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_inv_1"} { continue }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
            $iterm disconnect
            break
        }
    }
    break
}
