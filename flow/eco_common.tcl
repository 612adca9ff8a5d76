# Procedures of both sessions of the ECO stage (flow/eco.tcl and
# flow/eco_route.tcl).

# The port budgets count from the mean clock arrival of the routed tree.
proc read_eco_sdc {} {
    set ::clock_tree_built 1
    read_sdc $::env(AFS_FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# PARASITICS
# Each corner reads the extracted SPEF on its own; read once, the fast corner
# kept the slow corner's parasitics.
proc extract_and_read {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# The fanout count is left out: it crashes this build of the timer.
proc report_state {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    puts [format "eco %s: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d" \
        $label $setup $hold $slew $capacitance]
    return [expr {$setup < 0 || $hold < 0 || $slew + $capacitance > 0}]
}

# SLEW MISSES
# The pins with a slew miss at any corner, read from the timer's report.
proc slew_violator_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+/\S+|\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc report_slew_violators {} {
    report_check_types -max_slew -max_capacitance -violators
}

# THRESHOLD-VOLTAGE TWINS
# ASAP7 names each flavour by its suffix (_R, _L, _SL), and the flavours of a
# cell share outline and pins.
proc swap_to_fastest {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { return 0 }
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour] || $flavour eq "SL"} {
        return 0
    }
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL"} { return 0 }
    replace_cell $inst_name ${stem}SL
    return 1
}

# Each instance's location, orientation and outline, to check that the ECO
# moved, added and removed nothing.
proc placement_of {block} {
    set placed [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] \
            [$master getWidth] [$master getHeight]]
    }
    return $placed
}

proc check_same_placement {block before} {
    set after [placement_of $block]
    if {[dict size $after] != [dict size $before]} {
        error "eco: the instance count changed from [dict size $before] to [dict size $after]"
    }
    set swaps 0
    dict for {name place} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $place} {
            error "eco: $name was added, moved or changed its outline"
        }
    }
    puts "eco: every instance kept its place and outline"
}
