# ECO droop_seen, first session: add the cells of the plan to the base's final
# database, connect them, place them with every base cell locked, join them to
# the clock tree and the scan chains, and route them globally. Writes
# 6_2_eco_placed.odb and the list of new and changed nets for the route session.
package require json
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_0_base.odb 6_0_base.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_BASE_SPEF)
}

set source [open $::env(RESULTS_DIR)/6_1_plan.json]
set plan [json::json2dict [read $source]]
close $source

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net {name} {
    set found [[ord::get_db_block] findNet $name]
    if {$found eq "NULL"} { error "eco: no net $name" }
    return $found
}

proc inst {name} {
    set found [[ord::get_db_block] findInst $name]
    if {$found eq "NULL"} { error "eco: no instance $name" }
    return $found
}

# Flip-flops keep the names that synthesis gives them in the patched RTL, so
# that equivalence pairs them by name.
set new_cells {}
proc add_cell {master name} {
    global new_cells
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} { error "eco: could not add $name ($master)" }
    lappend new_cells $name
    return $cell
}

set new_nets {}
proc add_net {name} {
    global new_nets
    set created [odb::dbNet_create [ord::get_db_block] $name]
    if {$created eq "NULL"} { error "eco: could not add net $name" }
    lappend new_nets $name
    return $created
}

set changed_nets {}
proc connect {cell pin net_name} {
    global changed_nets
    set iterm [[inst $cell] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $cell has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [net $net_name]
    lappend changed_nets $net_name
}

proc output_net {cell} {
    foreach iterm [[inst $cell] getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getNet] getName] }
    }
    error "eco: $cell has no output"
}

set flop SDFHx1_ASAP7_75t_L
set sync0 {u_regs.u_droop_sync.stage\[0\]$_DFF_P_}
set sync1 {u_regs.u_droop_sync.stage\[1\]$_DFF_P_}
set status3 {u_regs.status\[3\]$_SDFF_PP0_}
set open_flop {u_regs.droop_open$_SDFF_PP0_}
set frame_flop {u_regs.frame_droop$_SDFFE_PP0P_}
set reset [dict get $plan reset]

# The global router tracks the nets that the ECO adds or changes from here on.
global_route -start_incremental

# SYNCHRONIZER
# The first stage takes the alarm net as it is, beside the port buffer's
# load, and feeds only the inverter to the second stage and its scan path.
add_cell $flop $sync0
add_cell $flop $sync1
add_cell INVx1_ASAP7_75t_R eco_droop_sync_inv
add_cell BUFx4f_ASAP7_75t_R eco_droop_sync_buf
foreach name {eco_droop_sync0_n eco_droop_sync0 eco_droop_sync1_n eco_droop_sync_n} { add_net $name }
connect $sync0 D [dict get $plan alarm]
connect $sync0 QN eco_droop_sync0_n
connect eco_droop_sync_inv A eco_droop_sync0_n
connect eco_droop_sync_inv Y eco_droop_sync0
connect $sync1 D eco_droop_sync0
connect $sync1 SI eco_droop_sync0_n
connect $sync1 QN eco_droop_sync1_n

# The second stage's output runs about 110 um to the records beside STATUS,
# which an SDFHx1 alone drives to within a few ps of the slew limit at SS.
connect eco_droop_sync_buf A eco_droop_sync1_n
connect eco_droop_sync_buf Y eco_droop_sync_n

# STATUS[3]
# As STATUS[0]: keep_n = data & write | not status, next = not (reset or
# not sync and keep_n).
set data3 [dict get $plan data3]
if {$data3 eq "null"} {
    add_cell INVx1_ASAP7_75t_R eco_droop_data3_inv
    add_net eco_droop_data3
    connect eco_droop_data3_inv A [dict get $plan data3_qn]
    connect eco_droop_data3_inv Y eco_droop_data3
    set data3 eco_droop_data3
}
add_cell $flop $status3
add_cell AO21x1_ASAP7_75t_R eco_droop_status_keep
add_cell AOI21x1_ASAP7_75t_R eco_droop_status_next
foreach name {eco_droop_status3_n eco_droop_status_keep_n eco_droop_status_next} { add_net $name }
connect eco_droop_status_keep A1 $data3
connect eco_droop_status_keep A2 [dict get $plan status_write]
connect eco_droop_status_keep B eco_droop_status3_n
connect eco_droop_status_keep Y eco_droop_status_keep_n
connect eco_droop_status_next A1 eco_droop_sync_n
connect eco_droop_status_next A2 eco_droop_status_keep_n
connect eco_droop_status_next B $reset
connect eco_droop_status_next Y eco_droop_status_next
connect $status3 D eco_droop_status_next
connect $status3 QN eco_droop_status3_n

# FRAME RECORD
# taken = not ready_n and not valid_last_n, quiet = not open and not sync,
# open_next = not (quiet or reset or taken),
# frame_next = not (taken and quiet or not taken and not frame or reset).
add_cell NOR2x1_ASAP7_75t_R eco_droop_taken
add_cell INVx1_ASAP7_75t_R eco_droop_taken_inv
add_cell AND2x2_ASAP7_75t_R eco_droop_quiet
add_cell NOR3x1_ASAP7_75t_R eco_droop_open_next
add_cell AOI221x1_ASAP7_75t_R eco_droop_frame_next
add_cell $flop $open_flop
add_cell $flop $frame_flop
foreach name {eco_droop_taken eco_droop_taken_n eco_droop_quiet eco_droop_open_next
              eco_droop_open_n eco_droop_frame_next eco_droop_frame_n} { add_net $name }
connect eco_droop_taken A [dict get $plan ready_n]
connect eco_droop_taken B [dict get $plan valid_last_n]
connect eco_droop_taken Y eco_droop_taken
connect eco_droop_taken_inv A eco_droop_taken
connect eco_droop_taken_inv Y eco_droop_taken_n
connect eco_droop_quiet A eco_droop_open_n
connect eco_droop_quiet B eco_droop_sync_n
connect eco_droop_quiet Y eco_droop_quiet
connect eco_droop_open_next A eco_droop_quiet
connect eco_droop_open_next B $reset
connect eco_droop_open_next C eco_droop_taken
connect eco_droop_open_next Y eco_droop_open_next
connect $open_flop D eco_droop_open_next
connect $open_flop QN eco_droop_open_n
connect eco_droop_frame_next A1 eco_droop_taken
connect eco_droop_frame_next A2 eco_droop_quiet
connect eco_droop_frame_next B1 eco_droop_taken_n
connect eco_droop_frame_next B2 eco_droop_frame_n
connect eco_droop_frame_next C $reset
connect eco_droop_frame_next Y eco_droop_frame_next
connect $frame_flop D eco_droop_frame_next
connect $frame_flop QN eco_droop_frame_n

# READ PATH
# Each record adds the factor (not record or not selected) to the product that
# feeds B2 of its bit's read multiplexer.
set status_n [dict get $plan status_n]
if {$status_n eq "null"} {
    add_cell NAND3x1_ASAP7_75t_R eco_droop_status_select
    add_net eco_droop_status_select_n
    lassign [dict get $plan address_n] address0_n address1_n
    connect eco_droop_status_select A [dict get $plan status_high]
    connect eco_droop_status_select B $address0_n
    connect eco_droop_status_select C $address1_n
    connect eco_droop_status_select Y eco_droop_status_select_n
    set status_n eco_droop_status_select_n
}
foreach {bit record_n select_n} [list 3 eco_droop_status3_n $status_n 17 eco_droop_frame_n [dict get $plan list_info_n]] {
    set mux [dict get $plan read$bit mux]
    set product [dict get $plan read$bit product]
    add_cell OA21x2_ASAP7_75t_R eco_droop_read$bit
    add_net eco_droop_read$bit
    connect eco_droop_read$bit A1 $record_n
    connect eco_droop_read$bit A2 $select_n
    connect eco_droop_read$bit B $product
    connect eco_droop_read$bit Y eco_droop_read$bit
    connect $mux B2 eco_droop_read$bit
}

# PLACES
# Planned places: near the alarm pin north of the halo, beside STATUS, and
# beside each read multiplexer. Each new cell takes the site nearest its
# planned place, within the radius of 6_1_wires.txt, that fillers alone
# cover, that no other new cell takes, and whose surround of the file's margin
# holds no wire shape up to M3 of a net that the ECO leaves unconnected to it
# (eco/droop_seen_hold.py wires; the nets of the clock leaves and scan links,
# connected below, still count). The route's first round then holds every
# other wire as it is: placed among the base's wires, the records' cells met
# those of 78 other nets (runs/r34). A cell with no such site takes the one
# whose surround meets the fewest nets, and the route's first round routes
# those nets again.
proc at {point dx dy} {
    lassign $point x y
    return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}
set sync_at [dict get $plan sync_at]
set records_at [dict get $plan records_at]
set places [dict create \
    $sync0 [at $sync_at -1.5 0] $sync1 [at $sync_at 0 0] eco_droop_sync_inv [at $sync_at 1.5 0] \
    eco_droop_sync_buf [at $sync_at 3.0 0]]
foreach cell [list $status3 $open_flop $frame_flop eco_droop_status_keep eco_droop_status_next \
                  eco_droop_taken eco_droop_taken_inv eco_droop_quiet eco_droop_open_next eco_droop_frame_next] {
    dict set places $cell [at $records_at 0 -1.0]
}
if {[dict get $plan data3] eq "null"} { dict set places eco_droop_data3_inv [at $records_at 0 -1.0] }
dict set places eco_droop_read3 [dict get $plan read3_at]
dict set places eco_droop_read17 [dict get $plan read17_at]
if {[dict get $plan status_n] eq "null"} { dict set places eco_droop_status_select [dict get $plan read3_at] }
foreach cell $new_cells {
    if {![dict exists $places $cell]} { error "eco: no planned place for $cell" }
}

# Wire shapes of the base, in a grid of 2 um cells
set grid_step 2000
proc grid_keys {x1 y1 x2 y2} {
    global grid_step
    set keys {}
    for {set gx [expr {$x1 / $grid_step}]} {$gx <= $x2 / $grid_step} {incr gx} {
        for {set gy [expr {$y1 / $grid_step}]} {$gy <= $y2 / $grid_step} {incr gy} {
            lappend keys "$gx,$gy"
        }
    }
    return $keys
}
set touched_now [lsort -unique [concat $new_nets $changed_nets]]
set source [open $::env(RESULTS_DIR)/6_1_wires.txt]
set margin ""
set radius ""
set shapes 0
set wire_grid [dict create]
while {[gets $source line] >= 0} {
    if {[string index $line 0] eq "#" || $line eq ""} continue
    if {[regexp {^margin (\d+)$} $line -> margin]} continue
    if {[regexp {^radius (\d+)$} $line -> radius]} continue
    if {![regexp {^shape (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x1 y1 x2 y2]} {
        error "eco: unread line of 6_1_wires.txt: $line"
    }
    incr shapes
    if {$name in $touched_now} continue
    foreach key [grid_keys $x1 $y1 $x2 $y2] {
        dict lappend wire_grid $key [list $name $x1 $y1 $x2 $y2]
    }
}
close $source
if {$margin eq "" || $radius eq "" || $shapes == 0} { error "eco: 6_1_wires.txt gives no margin, radius or shape" }
puts "eco: $shapes wire shapes read, margin [expr {$margin / double($dbu)}] um, radius [expr {$radius / double($dbu)}] um"

proc nets_near {x1 y1 x2 y2} {
    global wire_grid margin
    set x1 [expr {$x1 - $margin}]
    set y1 [expr {$y1 - $margin}]
    set x2 [expr {$x2 + $margin}]
    set y2 [expr {$y2 + $margin}]
    set found {}
    foreach key [grid_keys $x1 $y1 $x2 $y2] {
        if {![dict exists $wire_grid $key]} continue
        foreach shape [dict get $wire_grid $key] {
            lassign $shape name sx1 sy1 sx2 sy2
            if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} { lappend found $name }
        }
    }
    return [lsort -unique $found]
}

# Rows within reach of a planned place, with the spans of their fillers
# (merged) and of every other cell
set fill_masters $::env(FILL_CELLS)
set reach [expr {$radius + 5000}]
set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set near 0
    foreach point [dict values $places] {
        lassign $point px py
        if {abs([$box yMin] - round($py * $dbu)) <= $reach} { set near 1 }
    }
    if {$near} {
        lappend row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
}
set windows {}
foreach point [dict values $places] {
    lassign $point px py
    set px [expr {round($px * $dbu)}]
    set py [expr {round($py * $dbu)}]
    lappend windows [list [expr {$px - $reach}] [expr {$py - $reach}] [expr {$px + $reach}] [expr {$py + $reach}]]
}
set row_heights [dict create]
foreach row $row_list {
    dict set row_heights [lindex $row 0] [expr {[lindex $row 1] - [lindex $row 0]}]
}
set fills [dict create]
set others [dict create]
foreach cell [$block getInsts] {
    set box [$cell getBBox]
    set inside 0
    foreach window $windows {
        lassign $window wx1 wy1 wx2 wy2
        if {[$box xMax] > $wx1 && [$box xMin] < $wx2 && [$box yMax] > $wy1 && [$box yMin] < $wy2} { set inside 1; break }
    }
    if {!$inside || [$cell getName] in $new_cells} continue
    set filler [expr {[[$cell getMaster] getName] in $fill_masters}]
    if {[dict exists $row_heights [$box yMin]] && [dict get $row_heights [$box yMin]] == [$box yMax] - [$box yMin]} {
        set rows_of_cell [list [list [$box yMin] [$box yMax]]]
    } else {
        set rows_of_cell $row_list
    }
    foreach row $rows_of_cell {
        lassign $row ry1 ry2
        if {[$box yMax] > $ry1 && [$box yMin] < $ry2} {
            if {$filler} {
                dict lappend fills $ry1 [list [$box xMin] [$box xMax]]
            } else {
                dict lappend others $ry1 [list [$box xMin] [$box xMax]]
            }
        }
    }
}
proc merged {spans} {
    set out {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span a b
        if {[llength $out] > 0 && $a <= [lindex $out end 1]} {
            lset out end 1 [expr {max([lindex $out end 1], $b)}]
        } else {
            lappend out [list $a $b]
        }
    }
    return $out
}
foreach ry [dict keys $fills] { dict set fills $ry [merged [dict get $fills $ry]] }

proc site_free {ry x1 x2} {
    global fills others chosen_spans
    set covered 0
    foreach span [dict get $fills $ry] {
        if {[lindex $span 0] <= $x1 && [lindex $span 1] >= $x2} { set covered 1; break }
    }
    if {!$covered} { return 0 }
    foreach table [list $others $chosen_spans] {
        if {![dict exists $table $ry]} continue
        foreach span [dict get $table $ry] {
            if {[lindex $span 0] < $x2 && [lindex $span 1] > $x1} { return 0 }
        }
    }
    return 1
}

set chosen_spans [dict create]
set chosen [dict create]
foreach cell [lsort $new_cells] {
    lassign [dict get $places $cell] px py
    set px [expr {round($px * $dbu)}]
    set py [expr {round($py * $dbu)}]
    set master [[inst $cell] getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set candidates {}
    foreach row $row_list {
        lassign $row ry1 ry2 rx1 rx2 orient site
        if {$ry2 - $ry1 != $height || abs($ry1 - $py) > $radius || ![dict exists $fills $ry1]} continue
        set x [expr {$rx1 + (max($px - $radius, $rx1) - $rx1) / $site * $site}]
        while {$x <= $px + $radius && $x + $width <= $rx2} {
            set distance [expr {hypot($x - $px, $ry1 - $py)}]
            if {$distance <= $radius} { lappend candidates [list $distance $x $ry1 $orient] }
            incr x $site
        }
    }
    set best ""
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y orient
        if {![site_free $y $x [expr {$x + $width}]]} continue
        set met [nets_near $x $y [expr {$x + $width}] [expr {$y + $height}]]
        if {$best eq "" || [llength $met] < [llength [lindex $best 4]]} {
            set best [list $distance $x $y $orient $met]
        }
        if {[llength $met] == 0} break
    }
    if {$best eq ""} { error "eco: no free site for $cell within [expr {$radius / double($dbu)}] um" }
    lassign $best distance x y orient met
    dict lappend chosen_spans $y [list $x [expr {$x + $width}]]
    dict set chosen $cell [list $x $y]
    [inst $cell] setOrient $orient
    [inst $cell] setLocation $x $y
    [inst $cell] setPlacementStatus PLACED
    if {[llength $met] == 0} {
        puts [format "eco: %-44s site %.2f um from its planned place; no other wire within the margin" $cell [expr {$distance / $dbu}]]
    } else {
        puts [format "eco: %-44s site %.2f um from its planned place; wires of %d other nets within the margin: %s" \
            $cell [expr {$distance / $dbu}] [llength $met] [join $met { }]]
    }
}

# The fillers under the new cells go; the fill step puts them back around them
# after routing.
set removed 0
foreach cell [$block getInsts] {
    if {[[$cell getMaster] getName] ni $fill_masters} continue
    set box [$cell getBBox]
    foreach name $new_cells {
        set new_box [[inst $name] getBBox]
        if {[$box xMax] > [$new_box xMin] && [$box xMin] < [$new_box xMax]
            && [$box yMax] > [$new_box yMin] && [$box yMin] < [$new_box yMax]} {
            odb::dbInst_destroy $cell
            incr removed
            break
        }
    }
}
puts "eco: $removed fillers removed under the new cells"

# The detailed placer checks the sites with every base cell locked; it must
# leave each new cell where it stands.
set locked {}
foreach cell [$block getInsts] {
    if {[$cell getPlacementStatus] eq "PLACED" && [$cell getName] ni $new_cells} {
        $cell setPlacementStatus LOCKED
        lappend locked $cell
    }
}
detailed_placement
foreach cell $locked {
    $cell setPlacementStatus PLACED
}
foreach cell $new_cells {
    lassign [dict get $chosen $cell] x0 y0
    set box [[inst $cell] getBBox]
    if {[$box xMin] != $x0 || [$box yMin] != $y0} {
        error "eco: the detailed placer moved $cell from its site ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}])"
    }
    puts [format "eco: %-44s %-22s at (%.3f, %.3f) um" $cell \
        [[[inst $cell] getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
check_placement -verbose

# CLOCK
# Each group of new flops joins the nearest leaf of clk_regs, the register
# branch that no clock gate drives, whose sinks all keep 10 ps of setup and
# hold slack at every corner. A 20 um stub moves their arrival by far less.
proc ungated {net} {
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc sink_slack {net} {
    set worst inf
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set cell [get_cells [[$iterm getInst] getName]]
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin direction] eq "internal"} continue
                foreach kind {slack_max slack_min} {
                    set slack [get_property $pin $kind]
                    if {$slack ne "" && $slack < $worst} { set worst $slack }
                }
            }
        }
    }
    return $worst
}

proc cell_centre {name} {
    set box [[inst $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach cell [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk_regs [$cell getName]]} {
        lappend leaves [$cell getName]
    }
}
set leaf_of {}
foreach group [list [list $sync0 $sync1] [list $status3 $open_flop $frame_flop]] {
    lassign [cell_centre [lindex $group 0]] gx gy
    set ranked {}
    foreach leaf $leaves {
        lassign [cell_centre $leaf] lx ly
        lappend ranked [list [expr {hypot($lx - $gx, $ly - $gy) / double($dbu)}] $leaf]
    }
    set chosen ""
    foreach entry [lsort -real -index 0 $ranked] {
        lassign $entry distance leaf
        set leaf_net [[inst $leaf] findITerm Y]
        set leaf_net [$leaf_net getNet]
        if {![ungated $leaf_net]} { error "eco: $leaf is named as ungated but a clock gate drives it" }
        set slack [sink_slack $leaf_net]
        puts [format "eco: leaf %s at %.1f um, worst sink slack %.1f ps" $leaf $distance $slack]
        if {$slack >= 10.0} {
            set chosen $leaf
            break
        }
    }
    if {$chosen eq ""} { error "eco: no leaf of clk_regs keeps 10 ps for [lindex $group 0]" }
    foreach cell $group {
        connect $cell CLK [[[[inst $chosen] findITerm Y] getNet] getName]
        dict set leaf_of $cell $chosen
    }
}
set out [open $::env(RESULTS_DIR)/6_2_eco_leaves.txt w]
puts $out [lsort -unique [dict values $leaf_of]]
close $out

# SCAN
# Each group goes between two flops of its own leaf that follow each other in
# a chain, so that the shift path keeps the leaf's skew. The first stage of
# the synchronizer is followed by the second, and no group ends a chain.
proc scan_link {leaf group} {
    set leaf_net [[[inst $leaf] findITerm Y] getNet]
    set sinks {}
    foreach iterm [$leaf_net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && $name ni $group} { lappend sinks $name }
    }
    lassign [cell_centre [lindex $group 0]] gx gy
    set best ""
    set best_distance inf
    foreach from $sinks {
        set qn [[inst $from] findITerm QN]
        if {$qn eq "NULL"} continue
        foreach iterm [[$qn getNet] getITerms] {
            set to [[$iterm getInst] getName]
            if {[[$iterm getMTerm] getName] ne "SI" || $to ni $sinks} continue
            lassign [cell_centre $from] fx fy
            lassign [cell_centre $to] tx ty
            set distance [expr {hypot($fx - $gx, $fy - $gy) + hypot($tx - $gx, $ty - $gy)}]
            if {$distance < $best_distance} {
                set best [list $from $to]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco: no two flops of $leaf follow each other in a chain" }
    return $best
}

foreach group [list [list $sync0 $sync1] [list $status3 $open_flop $frame_flop]] {
    lassign [scan_link [dict get $leaf_of [lindex $group 0]] $group] from to
    set enable [[[inst $to] findITerm SE] getNet]
    set previous [[[inst $from] findITerm QN] getNet]
    foreach cell $group {
        connect $cell SE [$enable getName]
        connect $cell SI [$previous getName]
        set previous [[[inst $cell] findITerm QN] getNet]
    }
    connect $to SI [$previous getName]
    puts "eco: scan chain $from -> [join $group { -> }] -> $to"
}

# ROUTE GUIDES
global_route -end_incremental
foreach cell $new_cells {
    foreach iterm [[inst $cell] getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            error "eco: $cell [[$iterm getMTerm] getName] is not connected"
        }
    }
}
set touched [lsort -unique [concat $new_nets $changed_nets]]
set out [open $::env(RESULTS_DIR)/6_2_eco_nets.txt w]
puts $out "# generated by eco/droop_seen_insert.tcl: the nets that the ECO adds or changes"
foreach name $touched { puts $out $name }
close $out
puts "eco: [llength $new_cells] cells added, [llength $new_nets] nets added, [llength $touched] nets to route"
orfs_write_db $::env(RESULTS_DIR)/6_2_eco_placed.odb
