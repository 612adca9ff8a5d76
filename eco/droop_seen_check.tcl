# ECO droop_seen: the router's checker on the routed ECO database of one
# route round, around the nets that the round routed and the cells that the
# ECO adds or resizes.
#
#   openroad -no_init -exit -threads N eco/droop_seen_check.tcl
#   env: ECO_CHECK_DB      the released database of the round (5_route.odb)
#        ECO_CHECK_ROUTED  eco/droop_seen_hold.py's list of the round's
#                          routed nets ('net NAME') and changed cells ('cell NAME')
#        ECO_CHECK_NEXT    written: the nets that the confirmed markers name,
#                          which the next round routes again
#        ECO_CHECK_OUT     written: the markers, first line 'markers N'
#        ECO_CHECK_REPORTS the folder for the checker's own reports
#
# Why: the router reports no corner-spacing violation between a held special
# wire and a wire that it routes (runs/r33: 0 in the route, 19 in sign-off),
# so each round's result is checked once every net is regular again, and the
# nets on both sides of a marker are routed again in the next round, with
# each other in sight.
#
# The checker runs on the tiles that the routed nets' guides and pin cells
# and the changed cells reach: no other wire changed in the round. A marker
# counts when it names a routed net or a changed cell; markers that name
# neither lie on wires that the round did not change, which the base's
# sign-off passed, and are listed apart. The bare checker also reports false
# markers at the edges of its tiles (runs/r34: a metal-spacing marker on
# net18096 found in a 30 um tile and not in a 6 um box centred on it), so a
# counted marker is confirmed by the checker on a 6 um box centred on it and
# set apart as unconfirmed when it is not found there again. A line of the
# checker's report that this script cannot read stops it.

foreach name {ECO_CHECK_DB ECO_CHECK_ROUTED ECO_CHECK_NEXT ECO_CHECK_OUT ECO_CHECK_REPORTS} {
    if {![info exists ::env($name)]} { error "check: $name is not set" }
}
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc read_list {path} {
    set stream [open $path]
    set lines {}
    foreach line [split [read $stream] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend lines $line
    }
    close $stream
    return $lines
}

# The markers that the checker finds in a box, each as
# {type layer x1 y1 x2 y2 sources}; every line of its report is read.
proc check_box {box report} {
    global block die
    lassign $box x1 y1 x2 y2
    set box [list [expr {max($x1, [$die xMin])}] [expr {max($y1, [$die yMin])}] \
                  [expr {min($x2, [$die xMax])}] [expr {min($y2, [$die yMax])}]]
    file delete -force $report
    drt::check_drc -box $box -output_file $report -marker_name eco_check
    set count [[$block findMarkerCategory eco_check] getMarkerCount]
    set markers {}
    if {$count > 0} {
        if {![file exists $report]} { error "check: $count markers but no report $report" }
        set stream [open $report]
        set type ""
        set srcs ""
        foreach line [split [read $stream] "\n"] {
            set line [string trim $line]
            if {$line eq ""} continue
            if {[regexp {^violation type: (.*)$} $line -> type]} {
                set srcs ""
            } elseif {[regexp {^srcs:(.*)$} $line -> srcs]} {
                set srcs [string trim $srcs]
            } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                           $line -> mx1 my1 mx2 my2 layer]} {
                if {$type eq ""} { error "check: a marker without its type in $report" }
                lappend markers [list $type $layer $mx1 $my1 $mx2 $my2 $srcs]
                set type ""
            } else {
                error "check: unread line of $report: $line"
            }
        }
        close $stream
    }
    if {[llength $markers] != $count} {
        error "check: $count markers in the box, [llength $markers] read from $report"
    }
    return $markers
}

# TILES
# The checker's memory grows with its box: one box round r33's routed nets
# (25,635 um2) took more than 47 GB. It runs on the tiles of a 30 um grid that
# a routed net's guide or pin cell or a changed cell reaches, each tile 1 um
# wider on every side.
set tile [expr {30 * $dbu}]
set edge [expr {1 * $dbu}]
set routed {}
set cells {}
set tiles {}
proc reach {rect} {
    global tile edge tiles
    for {set i [expr {([$rect xMin] - $edge) / $tile}]} {$i <= ([$rect xMax] + $edge) / $tile} {incr i} {
        for {set j [expr {([$rect yMin] - $edge) / $tile}]} {$j <= ([$rect yMax] + $edge) / $tile} {incr j} {
            dict set tiles [list $i $j] 1
        }
    }
}
foreach line [read_list $::env(ECO_CHECK_ROUTED)] {
    # Net names hold backslashes ('read_data\[3\]'): split the line as text, not as a list.
    if {![regexp {^(\S+)\s+(\S+)$} $line -> kind name]} {
        error "check: unread line of $::env(ECO_CHECK_ROUTED): $line"
    }
    if {$kind eq "net"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "check: no net $name" }
        dict set routed $name 1
        set rects [lmap guide [$net getGuides] { $guide getBox }]
        foreach iterm [$net getITerms] { lappend rects [[$iterm getInst] getBBox] }
        foreach bterm [$net getBTerms] { lappend rects [$bterm getBBox] }
        if {[llength $rects] == 0} { error "check: net $name has no guide and no pin" }
        foreach rect $rects { reach $rect }
    } elseif {$kind eq "cell"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "check: no cell $name" }
        dict set cells $name 1
        reach [$inst getBBox]
    } else {
        error "check: unread line of $::env(ECO_CHECK_ROUTED): $line"
    }
}
set boxes {}
foreach key [lsort [dict keys $tiles]] {
    lassign $key i j
    lappend boxes [list [expr {$i * $tile - $edge}] [expr {$j * $tile - $edge}] \
                        [expr {($i + 1) * $tile + $edge}] [expr {($j + 1) * $tile + $edge}]]
}
puts [format "check: %d routed nets, %d changed cells, %d tiles of %d um" \
          [dict size $routed] [dict size $cells] [llength $boxes] [expr {$tile / $dbu}]]

# CHECK
set markers {}
set index 0
foreach box $boxes {
    incr index
    foreach marker [check_box $box [file join $::env(ECO_CHECK_REPORTS) 6_3_eco_check_$index.rpt]] {
        dict set markers $marker 1
    }
}

# MARKERS
set counted {}
set unconfirmed {}
set apart {}
set named {}
set index 0
foreach marker [dict keys $markers] {
    lassign $marker type layer mx1 my1 mx2 my2 srcs
    set ours 0
    set nets {}
    foreach src [regexp -all -inline {\S+} $srcs] {
        if {![regexp {^([a-z]+):(.+)$} $src -> kind name]} { error "check: unread source $src" }
        switch -- $kind {
            net {
                lappend nets $name
                if {[dict exists $routed $name]} { set ours 1 }
            }
            inst {
                if {[dict exists $cells $name]} { set ours 1 }
            }
            iterm {
                set inst [lindex [split $name /] 0]
                if {[dict exists $cells $inst]} { set ours 1 }
            }
            bterm - obs - blockage {}
            default { error "check: unread source kind $kind in $src" }
        }
    }
    if {!$ours} {
        lappend apart $marker
        continue
    }
    # Confirmed by the checker on a box centred on the marker.
    incr index
    set cx [expr {round(($mx1 + $mx2) / 2.0 * $dbu)}]
    set cy [expr {round(($my1 + $my2) / 2.0 * $dbu)}]
    set half [expr {3 * $dbu}]
    set again [check_box [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]] \
                   [file join $::env(ECO_CHECK_REPORTS) 6_3_eco_confirm_$index.rpt]]
    if {[lsearch -exact $again $marker] < 0} {
        lappend unconfirmed $marker
        continue
    }
    lappend counted $marker
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "check: no net $name of a marker" }
        if {[$net getSigType] in {POWER GROUND}} {
            error "check: a marker names the supply net $name beside a routed net: $marker"
        }
        dict set named $name 1
    }
}

set stream [open $::env(ECO_CHECK_OUT) w]
puts $stream "markers [llength $counted]"
puts $stream "# generated by eco/droop_seen_check.tcl: the confirmed markers of the router's checker that name a\
              routed net or a changed cell, the unconfirmed ones, then those that name neither"
foreach marker $counted { puts $stream "counted: $marker" }
foreach marker $unconfirmed { puts $stream "unconfirmed: $marker" }
foreach marker $apart { puts $stream "apart: $marker" }
close $stream
set stream [open $::env(ECO_CHECK_NEXT) w]
puts $stream "# generated by eco/droop_seen_check.tcl: the nets that the round's confirmed markers name"
foreach name [lsort [dict keys $named]] { puts $stream $name }
close $stream

puts "check: [llength $counted] confirmed markers name a routed net or a changed cell,\
      [llength $unconfirmed] such markers not confirmed on a box centred on them, [llength $apart] name neither"
foreach marker $counted { puts "check: counted: $marker" }
foreach marker $unconfirmed { puts "check: unconfirmed: $marker" }
puts "check: [dict size $named] nets named, to route again in the next round"
