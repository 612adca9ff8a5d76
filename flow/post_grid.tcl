set block [ord::get_db_block]

# VDDS PIN
# pdngen gives block pins to the core grid only, so the VDDS feed strap over
# the sensor becomes the VDDS pin here.
set vdds [$block findNet VDDS]
set strap ""
foreach wire [$vdds getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} { set strap $box }
    }
}
if {$strap eq ""} {
    error "VDDS has no M7 strap over the sensor"
}
set bterm [odb::dbBTerm_create $vdds VDDS]
$bterm setSigType POWER
$bterm setIoType INOUT
$bterm setSpecial
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$strap getTechLayer] [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]
$bpin setPlacementStatus FIRM

# SUPPLY CHECKS
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
if {$open > 0} {
    error "$open supply pins are unconnected"
}
# Cells are not legalized yet (the tie cells of floorplan repair sit at the
# core edge), so the grid is checked on its own shapes and pins only.
foreach net {VDD VSS VDDS} {
    check_power_grid -net $net -floorplanning
}
