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
