# Whether a wire between two points must go round a macro. Sourced by the
# clock tree's hook (flow/post_cts.tcl) and its report (flow/clock_report.tcl).

# The bounding boxes of the block's macros, in database units, into
# ::macro_boxes.
proc load_macro_boxes {block} {
    set ::macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Both L-shaped routes between the points run through a macro, so that the
# router goes round it.
proc blocked {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
        lassign $corner xc yc
        set clear 1
        foreach box $::macro_boxes {
            lassign $box left bottom right top
            foreach {ax ay bx by} [list $x0 $y0 $xc $yc $xc $yc $x1 $y1] {
                if {min($ax, $bx) < $right && max($ax, $bx) > $left && min($ay, $by) < $top && max($ay, $by) > $bottom} {
                    set clear 0
                }
            }
        }
        if {$clear} { return 0 }
    }
    return 1
}
