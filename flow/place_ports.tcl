# PORT REGISTERS
# The first register behind each input and the register that drives each
# output are moved beside their pin, so that the port paths and the port
# registers' clock arrivals do not depend on where the placer put the logic.
# Buffers and inverters between a port and its register are followed. The
# scan ports and the unregistered alarm are left alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]

proc port_register_pins {net direction depth} {
    set found {}
    if {$depth > 3} { return $found }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set mterm [$iterm getMTerm]
        if {$direction eq "in" && ![$iterm isInputSignal]} continue
        if {$direction eq "out" && ![$iterm isOutputSignal]} continue
        if {[$master isSequential]} {
            lappend found [$iterm getInst]
            continue
        }
        if {[$master isBlock]} continue
        set signals {}
        foreach other [[$iterm getInst] getITerms] {
            if {[$other isInputSignal] || [$other isOutputSignal]} { lappend signals $other }
        }
        if {[llength $signals] != 2} continue
        foreach other $signals {
            if {$other eq $iterm || [$other getNet] eq "NULL"} continue
            lappend found {*}[port_register_pins [$other getNet] $direction [expr {$depth + 1}]]
        }
    }
    return $found
}

set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_* $name] || $name in {clk rst_n droop_alarm_o}} continue
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    set registers [lsort -unique [port_register_pins $net $direction 0]]
    if {[llength $registers] == 0} {
        utl::warn FLW 11 "no register at port $name"
        continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst $registers {
        set master [$inst getMaster]
        set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth])}]
        set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight])}]
        $inst setLocation $x $y
        incr moved
    }
}
puts "port registers moved beside their pins: $moved"
