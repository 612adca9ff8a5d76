# CLOCK WIRES
# The tree builder sizes its segments, and repair times the tree, with the
# clock wire estimate in force. It must be M5's from flow/layer_rc.tcl, not the
# platform's 51 ohm/um.
proc check_clock_wires {} {
    set layer [[ord::get_db_tech] findLayer M5]
    foreach scene [sta::scenes] {
        set expected [est::layer_resistance $layer $scene]
        if {abs([est::wire_clk_resistance $scene] - $expected) > 1e-3 * $expected} {
            utl::error FLW 2 "clock wires are not estimated on M5 at $scene"
        }
    }
    puts "clock wires at [format %.1f [expr {[est::wire_clk_resistance [lindex [sta::scenes] 0]] * 1e-6}]] ohm/um"
}
check_clock_wires

# MEMORY CLOCK PINS
# The tree builder puts the memories on a macro tree of their own, which
# clocked them 370 ps before the registers (r05) and made hold repair at their
# inputs expensive. Their clock pins are taken off here, and post_cts.tcl
# joins each to the leaf net of the nearest register of the same clock net.
set ::memory_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set nearest ""
        set best_distance inf
        foreach sink [$net getITerms] {
            set master [[$sink getInst] getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            if {[[$sink getMTerm] getName] ne "CLK"} continue
            lassign [[$sink getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set nearest [[$sink getInst] getName]
            }
        }
        if {$nearest eq ""} {
            utl::error FLW 1 "no register beside [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $nearest]
        $iterm disconnect
    }
}
puts "memory clock pins taken off the tree: [llength $::memory_clock_pins]"
