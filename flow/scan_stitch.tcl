# SCAN CHAINS
# Eight chains of equal length. The core is cut into eight vertical strips with
# equal numbers of flops. Each chain climbs the west half of its strip and comes
# down the east half, so that its head and tail both lie near the south edge,
# where the scan ports are. The chains are stitched by location after global
# placement and stitched again once the clock tree is built. The second time a
# chain takes its strip one gated branch at a time and each branch leaf by leaf,
# so that most shift hops stay on one clock leaf and need no hold buffer.
set chains 8
set block [ord::get_db_block]
set by_leaf [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

proc first_stage {flop} {
    # A synchronizer's first stage takes an input port or a macro output through at
    # most two gates (an input buffer, a synchronous clear).
    set nets [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set ahead {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return 1 }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[[$driver getMaster] isBlock]} { return 1 }
                if {[[$driver getMaster] isSequential]} continue
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} { lappend ahead [$input getNet] }
                }
            }
        }
        set nets $ahead
    }
    return 0
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove the cells that drive nothing once a scan net is cut: the constant
# that tied a scan output, and buffers that repair put on an old chain.
proc drop_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || $driver eq "NULL"} { return }
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIELO|TIEHI|BUF|HB)} $master]} { return }
        set upstream "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set upstream [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# The clock gate above a leaf net, or free for the ungated tree.
proc clock_branch {net} {
    while {1} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return free }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return free }
        set net [$input getNet]
    }
}

# FLOPS
# Each flop is listed with its location and, once the tree is built, its leaf
# net and clock branch.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set leaf ""
    set branch free
    if {$by_leaf} {
        set leaf [[$inst findITerm CLK] getNet]
        if {![info exists leaf_branch($leaf)]} { set leaf_branch($leaf) [clock_branch $leaf] }
        set branch $leaf_branch($leaf)
    }
    lappend flops [list $inst $x $y $leaf $branch]
}
set total [llength $flops]
if {$total < $chains} { error "only $total scan flops" }

# OLD CHAINS
set cut {}
foreach entry $flops {
    set scan_input [[lindex $entry 0] findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
        lappend cut [[$scan_input getNet] getName]
        $scan_input disconnect
    }
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {[$bterm getNet] ne "NULL"} {
        lappend cut [[$bterm getNet] getName]
        $bterm disconnect
    }
}
foreach name [lsort -unique $cut] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { drop_dangling $net }
}

# STRIPS AND ORDER
# Once the tree is built, the strips are cut from the flops sorted by the middle
# of their leaf, so that a leaf is split only where a strip ends, and each leaf
# climbs or falls whole. A chain then takes its clock branches one after the
# other.
set flops [lsort -integer -index 1 $flops]
if {$by_leaf} {
    foreach entry $flops {
        lappend leaf_x([lindex $entry 3]) [lindex $entry 1]
    }
    foreach leaf [array names leaf_x] {
        set leaf_middle($leaf) [lindex $leaf_x($leaf) [expr {[llength $leaf_x($leaf)] / 2}]]
    }
    set flops [lsort -integer -index 5 [lmap entry $flops { linsert $entry end $leaf_middle([lindex $entry 3]) }]]
}
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    if {!$by_leaf} {
        set climb [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set fall [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set members [lmap entry [concat $climb $fall] { lindex $entry 0 }]
    } else {
        set middle [lindex $strip $half 5]
        set branches [dict create]
        foreach entry $strip {
            lassign $entry inst x y leaf branch
            set side [expr {$leaf_middle($leaf) < $middle ? "climb" : "fall"}]
            dict lappend branches $branch [list $inst $x $y $leaf $side]
        }
        set members {}
        foreach branch [lsort [dict keys $branches]] {
            set leaves [dict create]
            foreach entry [dict get $branches $branch] {
                dict lappend leaves [lindex $entry 3] $entry
            }
            foreach side {climb fall} {
                set rows {}
                dict for {leaf entries} $leaves {
                    set mine [lsearch -all -inline -index 4 $entries $side]
                    if {[llength $mine] == 0} continue
                    set sum 0
                    foreach entry $mine { incr sum [lindex $entry 2] }
                    lappend rows [list [expr {$sum / [llength $mine]}] $mine]
                }
                set direction [expr {$side eq "climb" ? "-increasing" : "-decreasing"}]
                foreach row [lsort -integer $direction -index 0 $rows] {
                    foreach entry [lsort -integer $direction -index 2 [lindex $row 1]] {
                        lappend members [lindex $entry 0]
                    }
                }
            }
        }
    }

    # A chain must not end on a synchronizer's first stage, whose output would
    # then reach a port as well as the next stage.
    set last [expr {[llength $members] - 1}]
    set end $last
    while {$end >= 0 && [first_stage [lindex $members $end]]} {
        incr end -1
    }
    if {$end < 0} { error "scan chain $chain holds only first stages" }
    if {$end < $last} {
        set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
    }
    lappend order $members
}

# STITCH
set same_leaf 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]
    set previous [port_net $block "scan_in\[$chain\]"]
    set previous_leaf ""
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set leaf [[$flop findITerm CLK] getNet]
        if {$leaf eq $previous_leaf} { incr same_leaf }
        set previous_leaf $leaf
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[llength $members]_[$flop getName]"]
            [$flop findITerm QN] connect $previous
        }
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts "scan chain $chain: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
if {$by_leaf} {
    puts "scan hops within one clock leaf: $same_leaf of [expr {$total - $chains}]"
}
