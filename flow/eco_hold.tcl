# ECO stage, hold session: the routed database with the first session's swaps
# (flow/eco.tcl), timed at the fast corner alone, as sign-off times it. With
# both corners loaded, the port budgets take their reference register from
# both corners' clock arrivals, and the fast corner's reading differs from
# sign-off's own (run r42: -23.8 ps in the flow against -14.3 ps at FF in
# sign-off on the same path). A hold miss takes a slower twin for one cell of
# its path whose setup slack after the first session (5_4_eco_setup.txt) is
# at least 100 ps; no cell moves and no wire changes. The swaps are added to
# 5_4_eco_swaps.txt, which flow/eco_apply.py makes in order.
# Run with CORNERS=fast.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
if {$::env(CORNERS) ne "fast"} {
    error "eco_hold: run with CORNERS=fast, not '$::env(CORNERS)'"
}

# The swaps mark their nets dirty for the global router, which must be open
# for that; it routes nothing and this session writes no database.
global_route -start_incremental

# The rows of a file written by the first session, without blank lines and
# comments, each split on blanks, not as a Tcl list, which would drop the
# escapes in the names.
proc read_rows {path} {
    set stream [open $path r]
    set rows {}
    foreach line [split [read $stream] "\n"] {
        if {[string trim $line] eq "" || [string match "#*" $line]} continue
        lappend rows [regexp -all -inline {\S+} $line]
    }
    close $stream
    return $rows
}

set swaps_file $::env(RESULTS_DIR)/5_4_eco_swaps.txt
set first 0
foreach row [read_rows $swaps_file] {
    lassign $row name master
    # The names are odb's, whose brackets are escaped as the timer's
    # patterns want them.
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1} {
        error "eco_hold: no instance $name of the first session's swaps"
    }
    replace_cell $inst $master
    incr first
}
puts "eco hold: $first swaps of the first session made"

set setup_slack [dict create]
foreach row [read_rows $::env(RESULTS_DIR)/5_4_eco_setup.txt] {
    dict set setup_slack {*}$row
}
if {[dict size $setup_slack] == 0} {
    error "eco_hold: no setup slack read from 5_4_eco_setup.txt"
}

set ::clock_tree_built 1
read_sdc $::env(AFS_FLOW_SDC)
set_propagated_clock [all_clocks]

# A swap drops the parasitics of the nets at the cell's pins (the global
# router, open for the swaps, estimates them from routes it does not have;
# on r43's tree database a net of 13.8 fF read 1.5 fF after a swap of its
# load), so the routed block's extraction is read again after every round.
proc read_parasitics {} {
    read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}
read_parasitics

proc slower_twin {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour] || $flavour eq "R"} {
        return ""
    }
    set twin ${stem}[dict get {SL L L R} $flavour]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

set hold_target 2.0
puts [format "eco hold before: hold %.1f ps at the fast corner" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -group_path_count 10 -format end

# A flop is taken only where the hold slack at its own inputs is at least
# 10 ps, since a slower flop needs more hold there: on r43's tree database a
# trial that swapped flops freely made the worst hold slack worse (+5.7 ps to
# -16.8 ps). In r43's routed block the one miss at the fast corner (-0.4 ps,
# u_input.beat_cells[29] to u_lane1.s1_conf[3]) ran through three RVT cells
# after an LVT flop. A round that leaves the worst hold slack below where it
# started is taken back, and the loop stops.
proc input_hold_slack {inst} {
    set worst inf
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} continue
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

set added {}
for {set round 0} {$round < 4 && [set start [sta::time_sta_ui [sta::worst_slack_cmd min]]] < $hold_target} {incr round} {
    set candidates {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 500 -endpoint_path_count 1] {
        # The points of a path begin with its launching clock's tree, whose
        # cells are left alone: only outputs from the start point on count.
        set cells {}
        set flops {}
        set start_pin [get_full_name [get_property $path startpoint]]
        set data 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_full_name $pin] eq $start_pin} { set data 1 }
            if {$data && [get_property $pin direction] eq "output"} {
                set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {[[$db_inst getMaster] isSequential]} {
                    lappend flops [$db_inst getName]
                } else {
                    lappend cells [$db_inst getName]
                }
            }
        }
        # The launching flop comes last.
        lappend candidates [concat $cells $flops]
    }
    set round_swaps {}
    foreach cells $candidates {
        foreach name $cells {
            if {[dict exists $round_swaps $name]} break
            if {[dict exists $added $name]} continue
            set inst [get_cells -quiet $name]
            if {[llength $inst] != 1} continue
            set master [get_property $inst ref_name]
            set twin [slower_twin $master]
            if {$twin eq "" || ![dict exists $setup_slack $name] || [dict get $setup_slack $name] < 100.0} continue
            if {[[[sta::sta_to_db_inst $inst] getMaster] isSequential] && [input_hold_slack $inst] < 10.0} continue
            replace_cell $inst $twin
            dict set round_swaps $name [list $master $twin]
            break
        }
    }
    read_parasitics
    set end [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$end < $start} {
        dict for {name pair} $round_swaps {
            replace_cell [get_cells $name] [lindex $pair 0]
        }
        read_parasitics
        puts [format "eco hold, round %d: %d swaps left the worst hold at %.1f ps, below %.1f ps; taken back" \
            $round [dict size $round_swaps] $end $start]
        break
    }
    dict for {name pair} $round_swaps {
        dict set added $name [lindex $pair 1]
    }
    puts [format "eco hold, round %d: %d cells swapped to a slower twin, worst hold %.1f ps" $round [dict size $round_swaps] $end]
    if {[dict size $round_swaps] == 0} break
}

puts [format "eco hold after: hold %.1f ps at the fast corner, %d swaps" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [dict size $added]]
report_checks -path_delay min -group_path_count 10 -format end

set stream [open $swaps_file a]
puts $stream "# added by flow/eco_hold.tcl: hold swaps at the fast corner alone"
dict for {name twin} $added {
    puts $stream "$name $twin"
}
close $stream
