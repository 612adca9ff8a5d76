set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# CLOCK WIRES
check_clock_wires

# CLOCK TREE NETS
# Every net of the tree is listed with its clock gate (free for the ungated
# tree) and its depth, the number of tree cells above its driver.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc flop_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![string match ICG* [$master getName]]}
}

proc tree_walk {net branch depth} {
    set ::tree_nets($net) [list $branch $depth]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            tree_walk [[$inst findITerm GCLK] getNet] [$inst getName] 0
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set out [output_net $inst]
            if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
                tree_walk $out $branch [expr {$depth + 1}]
            }
        }
    }
}

proc walk_clock_tree {block} {
    array unset ::tree_nets
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                tree_walk [$bterm getNet] free 0
            }
        }
    }
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

source $::env(AFS_ROOT)/flow/macro_paths.tcl

proc nearest_net {candidates point {reach inf}} {
    set best "NULL"
    set best_distance $reach
    foreach net $candidates {
        set source [pin_xy [$net getFirstOutput]]
        if {[blocked $source $point]} continue
        set distance [expr {abs([lindex $source 0] - [lindex $point 0]) + abs([lindex $source 1] - [lindex $point 1])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

load_macro_boxes $block
walk_clock_tree $block

# Leaves are the tree nets that drive flops and no tree cell.
set leaf_nets [dict create]
foreach net [array names ::tree_nets] {
    set flops 0
    set cells 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set out [output_net [$iterm getInst]]
        if {[flop_clock $iterm]} {
            incr flops
        } elseif {$out ne "NULL" && [info exists ::tree_nets($out)]} {
            incr cells
        }
    }
    if {$flops > 0 && $cells == 0 && [$net getFirstOutput] ne "NULL"} {
        dict lappend leaf_nets [lindex $::tree_nets($net) 0] $net
    }
}

# LEAVES ACROSS MACROS
# The tree builder clusters sinks without regard to the macros. A leaf whose
# buffer and flop lie on either side of a memory column is routed round the
# column's end: in r13 a leaf of lane 0 took 34 fF of wire to reach a flop
# 38 um away, and the flop's clock saw 214 ps of slew at TT. Each such flop is
# moved to the nearest leaf of its branch, within 40 um, that reaches it
# without crossing a macro. A flop that the tree builder hung on a net above
# the leaves is moved to the nearest leaf as well, or, with none within
# reach, gets a leaf buffer of its own beside it. Nets above the leaves that
# cross a macro are only counted, since their strong drivers keep the clock
# pins' slew.
# A leaf buffer of its own for a flop: a BUFx4 at the flop's clock pin, fed
# from the tree net SOURCE, driving a new clock net; named PREFIX_INDEX. The
# far-flop rule below uses it too.
set ::own_leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
proc own_leaf_buffer {block source iterm prefix index} {
    set buffer [odb::dbInst_create $block $::own_leaf_master clkbuf_${prefix}_$index]
    set net [odb::dbNet_create $block clknet_${prefix}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    lassign [pin_xy $iterm] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set reach [expr {40 * $dbu}]
set lone_buffers {}
set moved 0
set left 0
set upper 0
foreach net [array names ::tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set branch [lindex $::tree_nets($net) 0]
    if {![dict exists $leaf_nets $branch]} continue
    set leaf [expr {$net in [dict get $leaf_nets $branch]}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set across [blocked [pin_xy $driver] [pin_xy $iterm]]
        if {![flop_clock $iterm]} {
            set out [output_net [$iterm getInst]]
            if {$across && $out ne "NULL" && [info exists ::tree_nets($out)]} { incr upper }
            continue
        }
        if {$leaf && !$across} continue
        set target [nearest_net [dict get $leaf_nets $branch] [pin_xy $iterm] $reach]
        if {$target eq "NULL" && !$leaf} {
            # No leaf within reach: the flop gets a leaf buffer of its own
            # beside it, on the net it hangs on. In r43 the port register
            # u_tracker.af_valid_o hung 114 um from the driver of a net above
            # the leaves, and its clock pin saw 74.6 ps of slew at TT.
            set buffer [own_leaf_buffer $block $net $iterm lone [llength $lone_buffers]]
            $iterm connect [[$buffer findITerm Y] getNet]
            lappend lone_buffers $buffer
            continue
        }
        if {$target eq "NULL"} {
            puts "flop left on its clock net: [[$iterm getInst] getName]"
            incr left
            continue
        }
        $iterm connect $target
        incr moved
    }
}
puts "flops moved to another leaf: $moved, given a leaf buffer of their own: [llength $lone_buffers], left: $left; nets above the leaves that cross a macro: $upper"

# FAR FLOPS
# A flop whose clock pin lies more than 35 um from its leaf buffer is moved
# to the nearest leaf of its branch within 35 um that reaches it without
# crossing a macro. Where there is none, it gets a leaf buffer of its own
# beside it, fed from the net above its leaf buffer, so that it keeps the
# depth of its neighbours; flops of one leaf within 15 um of such a buffer
# share it. In r42 a leaf of lane 1 reached one flop 45 um east of its buffer
# and its seven other flops, and that clock pin saw 93.8 ps of slew at TT
# against 60 ps.
set near [expr {35 * $dbu}]
set share [expr {15 * $dbu}]
set far_moved 0
set far_buffers {}
set far_left 0
foreach branch [dict keys $leaf_nets] {
    foreach net [dict get $leaf_nets $branch] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [pin_xy $driver] x0 y0
        set own {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![flop_clock $iterm]} continue
            lassign [pin_xy $iterm] x y
            if {abs($x - $x0) + abs($y - $y0) <= $near} continue
            set others [lsearch -all -inline -not -exact [dict get $leaf_nets $branch] $net]
            set target [nearest_net $others [list $x $y] $near]
            if {$target ne "NULL"} {
                $iterm connect $target
                incr far_moved
                continue
            }
            set input [[$driver getInst] findITerm A]
            if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
                puts "far flop left on its leaf: [[$iterm getInst] getName]"
                incr far_left
                continue
            }
            set buffer "NULL"
            foreach candidate $own {
                lassign [$candidate getLocation] bx by
                if {abs($x - $bx) + abs($y - $by) <= $share} {
                    set buffer $candidate
                    break
                }
            }
            if {$buffer eq "NULL"} {
                set buffer [own_leaf_buffer $block [$input getNet] $iterm far [llength $far_buffers]]
                lappend far_buffers $buffer
                lappend own $buffer
            }
            $iterm connect [[$buffer findITerm Y] getNet]
        }
    }
}
puts "far flops moved to another leaf: $far_moved, given a leaf buffer of their own: [llength $far_buffers] buffers, left: $far_left"

# MEMORY CLOCK PINS
# Each memory gets a buffer of its own beside its clock pins, fed from the net
# above the leaf buffers' own driver, so that the memories are clocked about
# one stage before their registers. Their inputs need 50 ps of hold at every
# corner: on the r13 placement, with the memories level with the register
# leaves, hold repair added 2,443 buffers, and one stage earlier 836. Joined to
# a register leaf itself, the region-list SRAMs were clocked 150 ps after their
# neighbours (r08). The source is the nearest such net that reaches the
# buffer without crossing a macro.
set leaf_master [$db findMaster BUFx12_ASAP7_75t_L]
set memories [dict create]
foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name register
    dict lappend memories $inst_name [list $pin_name $register]
}
set count 0
dict for {inst_name pins} $memories {
    set memory [$block findInst $inst_name]
    set register [lindex $pins 0 1]
    lassign $::tree_nets([[[$block findInst $register] findITerm CLK] getNet]) branch

    lassign [[$memory findITerm [lindex $pins 0 0]] getAvgXY] found pin_x pin_y
    set box [$memory getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - 3 * $dbu - [$leaf_master getWidth]}]
    } else {
        set x [expr {[$box xMax] + 3 * $dbu}]
    }
    set point [list $x $pin_y]

    set sources {}
    foreach leaf [dict get $leaf_nets $branch] {
        set input [[[$leaf getFirstOutput] getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} continue
        set above [[[[$input getNet] getFirstOutput] getInst] findITerm A]
        if {$above ne "NULL" && [$above getNet] ne "NULL" && [[$above getNet] getFirstOutput] ne "NULL"} {
            lappend sources [$above getNet]
        }
    }
    set source [nearest_net [lsort -unique $sources] $point]
    if {$source eq "NULL"} {
        utl::error FLW 4 "no clock net of $branch reaches $inst_name without crossing a macro"
    }

    set buffer [odb::dbInst_create $block $leaf_master clkbuf_memory_$count]
    set net [odb::dbNet_create $block clknet_memory_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$memory findITerm [lindex $pin 0]] connect $net
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    incr count
}
puts "memory leaf buffers: $count"

# LONG TREE NETS
# A tree net whose driver reaches a load more than 50 um away is driven by a
# BUFx16f. In r13 three leaves of lane 3 sat 100 um west of their BUFx8 and
# clocked 23 flops 45 ps after the rest of the lane; the stronger driver takes
# 22 ps off that and leaves its other loads as they were.
set strong_master [$db findMaster BUFx16f_ASAP7_75t_L]
set far [expr {50 * $dbu}]
set upsized 0
foreach net [array names ::tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    lassign [pin_xy $driver] x0 y0
    foreach iterm [$net getITerms] {
        lassign [pin_xy $iterm] x y
        if {abs($x - $x0) + abs($y - $y0) > $far} {
            [$driver getInst] swapMaster $strong_master
            incr upsized
            break
        }
    }
}
puts "tree buffers upsized for long nets: $upsized"

# CLOCK ROOT
# The port's net ran 85 um to the first tree buffers, driven only by the
# SDC's BUFx2, so they saw 165 ps of slew and the clock reached them 80 ps
# late (r13). A BUFx16f at the pin drives that net instead.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set root [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] clkbuf_root]
set root_net [odb::dbNet_create $block clknet_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set core [$block getCoreArea]
set box [$clock_port getBBox]
set root_master [$root getMaster]
$root setLocation [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$root_master getWidth])}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$root_master getHeight])}]
$root setPlacementStatus PLACED
walk_clock_tree $block

# THRESHOLD VOLTAGE
# The tree's buffers, dummy loads and clock gates are moved to SLVT, which
# takes about 13% off every stage at SS. The tree builder takes its buffers
# from CTS_BUF_LIST, which names LVT cells.
set cells [dict create]
foreach net [array names ::tree_nets] {
    foreach iterm [$net getITerms] {
        set out [output_net [$iterm getInst]]
        if {[$iterm isOutputSignal] || $out eq "NULL" || [llength [$out getITerms]] < 2} {
            dict set cells [$iterm getInst] 1
        }
    }
}
set swapped 0
foreach inst [dict keys $cells] {
    if {![regexp {^((BUF|INV|CKINV|ICG)[^_]*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell]} continue
    set fast [$db findMaster ${cell}_ASAP7_75t_SL]
    if {$fast ne "NULL"} {
        $inst swapMaster $fast
        incr swapped
    }
}
puts "clock tree cells moved to SLVT: $swapped"

# BALANCING
# The tree builder balances the gated branches against the free one only
# coarsely: in r10 lane 0 was clocked 29 ps before the free mean, and half of it
# 40 ps before, since its tree had one level fewer. Each subtree whose earliest
# flop is clocked more than the window before the latest flop of the tree gets
# BUFx4s in front of its top buffer, as many as keep its own latest flop 5 ps
# inside the tree's. Whole branches are delayed near their top, single leaves
# at the bottom.
set window 44.0
set ::pad_step 25.0                    ;# ps, an SLVT BUFx4 in a tree net at SS
set ::pad_master [$db findMaster BUFx4_ASAP7_75t_SL]
set ::pad_count 0

proc subtree_span {net} {
    if {[info exists ::spans($net)]} { return $::spans($net) }
    set low inf
    set high -inf
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set out [output_net $inst]
        if {$out ne "NULL" && [info exists ::tree_nets($out)]} {
            lassign [subtree_span $out] first last
        } elseif {[flop_clock $iterm]} {
            set first [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
            set last $first
        } else {
            continue
        }
        set low [expr {min($low, $first)}]
        set high [expr {max($high, $last)}]
    }
    set ::spans($net) [list $low $high]
    return $::spans($net)
}

proc pad_subtree {block net shift} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set out [output_net $inst]
        if {$out eq "NULL" || ![info exists ::tree_nets($out)]} continue
        set added 0
        lassign [subtree_span $out] low high
        if {[regexp {^BUF} [[$inst getMaster] getName]] && $low != inf} {
            set count [expr {min(int(ceil(($::pad_floor - $low - $shift) / $::pad_step)),
                                 int(floor(($::pad_latest - $high - $shift) / ($::pad_step + 5))))}]
            lassign [$inst getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                set pad [odb::dbInst_create $block $::pad_master clkbuf_pad_$::pad_count]
                set pad_net [odb::dbNet_create $block clknet_pad_$::pad_count]
                $pad_net setSigType CLOCK
                [$pad findITerm A] connect [$iterm getNet]
                [$pad findITerm Y] connect $pad_net
                $iterm connect $pad_net
                $pad setLocation $x $y
                $pad setPlacementStatus PLACED
                set added [expr {$added + $::pad_step}]
                incr ::pad_count
            }
        }
        pad_subtree $block $out [expr {$shift + $added}]
    }
}

for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    array unset ::spans
    set before $::pad_count
    set ::pad_latest -inf
    foreach net [array names ::tree_nets] {
        set ::pad_latest [expr {max($::pad_latest, [lindex [subtree_span $net] 1])}]
    }
    set ::pad_floor [expr {$::pad_latest - $window}]
    pad_subtree $block $port_net 0.0
    puts [format "balancing, round %d: latest flop at %.1f ps, %d buffers" $round $::pad_latest [expr {$::pad_count - $before}]]
    if {$::pad_count == $before} break
    walk_clock_tree $block
}

# SCAN CHAINS
# The chains are stitched again leaf by leaf, now that the leaves exist.
set ::clock_tree_built 1
source $::env(AFS_ROOT)/flow/scan_stitch.tcl

# SCAN PORTS
# The stitcher joins each scan port straight to a flop. Hold repair cannot
# delay a path that no cell drives (r08 stopped at -58 ps on
# u_lane3.s1_disp[9]/SI), and sign-off wants a buffer at every port, so each
# scan input and output gets a buffer at its pin.
set port_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_in* $name]} {
        set direction input
    } elseif {[string match scan_out* $name]} {
        set direction output
    } else {
        continue
    }
    set port_net [$bterm getNet]
    set port_name [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $port_master ${direction}_buffer_$port_name]
    set net [odb::dbNet_create $block ${direction}_$port_name]
    if {$direction eq "input"} {
        foreach iterm [$port_net getITerms] {
            $iterm connect $net
        }
    } else {
        $bterm disconnect
        $bterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again before repair.
read_sdc $::env(AFS_FLOW_SDC)
detailed_placement
estimate_parasitics -placement

# TREE
report_clock_skew -setup
report_clock_skew -hold

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
