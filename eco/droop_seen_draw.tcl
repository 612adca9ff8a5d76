gui::fit
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# NEW CELLS
# A cell is about a pixel wide at this scale, so each group is also framed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(eco_droop_|u_regs\.u_droop_sync\.|u_regs\.status\\\[3\\\]|u_regs\.droop_open|u_regs\.frame_droop)} $name]} continue
    select -type Inst -name $name -highlight 0
    set box [$inst getBBox]
    set key [expr {[$box yMin] < 60 * $dbu ? "synchronizer" : "records and read path"}]
    if {![dict exists $groups $key]} {
        dict set groups $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $groups $key] x0 y0 x1 y1
    dict set groups $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set margin [expr {3.0 * $dbu}]
dict for {key box} $groups {
    lassign $box x0 y0 x1 y1
    set x0 [expr {($x0 - $margin) / $dbu}]
    set y0 [expr {($y0 - $margin) / $dbu}]
    set x1 [expr {($x1 + $margin) / $dbu}]
    set y1 [expr {($y1 + $margin) / $dbu}]
    gui::add_ruler $x0 $y1 $x1 $y1 $key
    gui::add_ruler $x0 $y0 $x1 $y0 ""
    gui::add_ruler $x0 $y0 $x0 $y1 ""
    gui::add_ruler $x1 $y0 $x1 $y1 ""
}
save_image -resolution 0.42 $::env(PICTURE_RAW)
