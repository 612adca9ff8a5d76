# WIDE NETS AT GLOBAL ROUTE
# Sourced by flow/pre_global_route.tcl; split_wide_nets runs after the first
# slew repair of the global-route stage and ahead of the timing repair.
#
# The global-route estimate passes nets of many loads that extraction of the
# routed block reads far slower: in r22 and r23 the one sign-off miss was a
# placement buffer driving 88 loads over 27 um, read under 256 ps at global
# route and 320.9 ps at sign-off (FF); in r20, nets of 64 loads in boxes of
# about 15 x 15 um were read under 256 ps and extracted at up to 447 ps. The
# slew margin of the repairs covers the 7 to 17% of the long nets of r17, not
# these. Every net of split_min_loads or more loads is therefore split in two
# here, before routing, so that the detailed router routes the new nets with
# all the others (a split on the routed database could not be routed, r24).
# The buffer, of the driver's cell where that is a buffer, takes the group of
# loads whose centroid lies farther from the driver and stands at that
# centroid; the timing repair and the second slew repair that follow see it.
source $::env(AFS_ROOT)/flow/split_groups.tcl

# The flow sources its hooks inside a procedure, so the settings are global.
# 64 loads lies below both nets that failed sign-off on slew (99 loads in
# r19, 88 in r22 and r23).
set ::split_min_loads 64
set ::split_buffer BUFx6f_ASAP7_75t_SL

proc split_wide_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set plan {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        if {[llength [$net getBTerms]] > 0} continue
        set drivers {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                lappend loads [list $iterm [center_of [$iterm getInst]]]
            }
        }
        if {[llength $loads] < $::split_min_loads} continue
        if {[llength $drivers] != 1} {
            puts "groute split: [$net getName] left alone ([llength $drivers] cell drivers)"
            continue
        }
        lappend plan [list [$net getName] [lindex $drivers 0] $loads]
    }
    puts "groute split: [llength $plan] nets of $::split_min_loads loads or more"

    global_route -start_incremental
    set index 0
    foreach entry $plan {
        lassign $entry net_name driver loads
        set driver_inst [$driver getInst]
        set driver_xy [center_of $driver_inst]
        lassign [two_groups $driver_xy $loads] groups centers
        set side [expr {[distance $driver_xy [lindex $centers 0]] >= [distance $driver_xy [lindex $centers 1]] ? 0 : 1}]
        set group [lindex $groups $side]
        lassign [lindex $centers $side] x y
        set master [[$driver_inst getMaster] getName]
        if {![string match BUF* $master]} {
            set master $::split_buffer
        }
        set name groute_split_buf_${index}_
        # The command may append a number to the names that it is given.
        insert_buffer -buffer_cell $master -net [get_nets $net_name] \
            -load_pins [lmap load $group {db_sta_pin [db_pin_name [lindex $load 0]]}] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name $name -net_name groute_split_net_${index}_
        set cell [get_cells -quiet ${name}*]
        if {[llength $cell] != 1} {
            error "groute split: [llength $cell] cells named ${name}* after the insertion"
        }
        puts [format "groute split: %s (%d loads, driver %s): %s %s takes %d loads at (%.1f, %.1f) um, %.1f um from the driver" \
            $net_name [llength $loads] [$driver_inst getName] [get_full_name $cell] $master [llength $group] \
            [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {[distance $driver_xy [list $x $y]] / $dbu}]]
        incr index
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
