# Shared by the global-route split (flow/groute_split.tcl) and make split
# (flow/split_choose.tcl, flow/split_route.tcl): pin names, positions in
# database units and the k-means split of a net's loads in two groups.
# The timer's pin of a database pin name. The database's names keep the
# backslash before a bracket that is part of the name, and the timer matches
# them as they are.
proc db_sta_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "split: no pin $name"
    }
    return $pin
}

proc db_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Two groups of loads by k-means on their positions, started from the load
# farthest from the driver and the load farthest from that one. Each load is a
# list of its name and its position; the result is the two groups and their
# centroids.
proc two_groups {driver_xy loads} {
    set far [lindex [lsort -real -decreasing -index 0 [lmap load $loads {
        list [distance $driver_xy [lindex $load 1]] [lindex $load 1]
    }]] 0 1]
    set other [lindex [lsort -real -decreasing -index 0 [lmap load $loads {
        list [distance $far [lindex $load 1]] [lindex $load 1]
    }]] 0 1]
    set centers [list $far $other]
    for {set round 0} {$round < 20} {incr round} {
        set groups [list {} {}]
        foreach load $loads {
            set side [expr {[distance [lindex $centers 0] [lindex $load 1]] <= [distance [lindex $centers 1] [lindex $load 1]] ? 0 : 1}]
            lset groups $side [concat [lindex $groups $side] [list $load]]
        }
        set new_centers {}
        foreach group $groups center $centers {
            if {$group eq {}} {
                lappend new_centers $center
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach load $group {
                set sx [expr {$sx + [lindex $load 1 0]}]
                set sy [expr {$sy + [lindex $load 1 1]}]
            }
            lappend new_centers [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        }
        if {$new_centers eq $centers} break
        set centers $new_centers
    }
    return [list $groups $centers]
}
