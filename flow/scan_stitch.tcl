# SCAN CHAINS
# Eight chains, stitched by location after global placement. The core is cut
# into eight vertical strips with equal numbers of flops. Each chain climbs the
# west half of its strip and comes down the east half, so that its head and
# tail both lie near the south edge, where the scan ports are.
set chains 8
set block [ord::get_db_block]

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

# Remove the constant that drove a scan output, with any buffer in between.
proc drop_constant {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || $driver eq "NULL"} { return }
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIELO|TIEHI|BUF)} $master]} { return }
        set upstream "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set upstream [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set total [llength $flops]
if {$total < $chains} { error "only $total scan flops" }

# STRIPS AND ORDER
set flops [lsort -integer -index 1 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set climb [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set fall [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set members [lmap entry [concat $climb $fall] { lindex $entry 0 }]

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
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[llength $members]_[$flop getName]"]
            [$flop findITerm QN] connect $previous
        }
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set constant [$bterm getNet]
    if {$constant ne "NULL"} {
        $bterm disconnect
        drop_constant $constant
    }
    $bterm connect $previous
    puts "scan chain $chain: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
