# ECO stage on the routed database, first session: extract, time, and choose
# the cells to swap for their faster threshold-voltage twins. A twin has the
# same outline and pins, so no wire changes. The swaps are written to
# 5_4_eco_swaps.txt, and flow/eco_apply.py makes them on the routed database in
# a session without the global router, whose incremental update removed the
# detailed wires of every net that a swapped cell touches (run r17).
# A first version that rerouted repaired nets (run r17) could not: the
# detailed router on this block needs about 44 GB and rerouted the whole
# block, which did not fit in the machine's 47 GB.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(AFS_ROOT)/flow/extract_spef.tcl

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
    dict for {name place} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $place} {
            error "eco: $name was added, moved or changed its outline"
        }
    }
    puts "eco: every instance kept its place and outline"
}

proc read_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
    }
}

# TIMING BEFORE
# The port budgets count from the mean clock arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(AFS_FLOW_SDC)
set_propagated_clock [all_clocks]

extract_and_read $::env(RESULTS_DIR)/5_4_eco.spef
set failing [report_state before]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_slew_violators

if {$failing} {
    set block [ord::get_db_block]
    set before [placement_of $block]

    # The swaps mark their nets dirty for the global router, which must be
    # open for that (swapMaster crashed in the router's callback without it).
    # It is never closed, so that it routes nothing, and this session writes
    # no database.
    global_route -start_incremental

    # SETUP
    # Threshold-voltage swaps only: no buffer, no resize, no pin swap, no
    # clone, so that no cell moves and no pin changes its net. They aim at
    # 5 ps: with no margin, r43's first ECO run left +0.03 ps at SS, and
    # sign-off's reading of r42 matched the flow's (-10.9 ps) only to 0.1 ps.
    repair_timing -setup -setup_margin 5 -sequence vt_swap \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
        -skip_size_down -skip_last_gasp -verbose

    # A swap drops the parasitics of the nets at the cell's pins (the global
    # router, open for the swaps, estimates them from routes it does not
    # have), so the extraction is read again before the slews are read.
    read_parasitics

    # SLEW
    # The driver of each net with a slew miss takes its fastest twin.
    set swapped 0
    set unfound 0
    foreach name [slew_violator_pins] {
        if {![string match {*\\\[*} $name]} {
            set name [string map {[ \\[ ] \\]} $name]
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            incr unfound
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            incr swapped [swap_to_fastest [get_full_name [get_cells -of_objects $driver]]]
        }
    }
    puts "eco: $swapped slew drivers swapped to their fastest twin, $unfound pins not found"

    # HOLD
    # Hold is mended in a session of its own at the fast corner alone
    # (flow/eco_hold.tcl).

    read_parasitics

    check_same_placement $block $before
    report_state after
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -format end
    report_slew_violators
}

# SWAPS
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
puts $swaps "# generated by flow/eco.tcl: instance and new master of each threshold-voltage swap"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters [$inst getName]] ne $master} {
        puts $swaps "[$inst getName] $master"
        incr count
    }
}
close $swaps
puts "eco: $count swaps written"

# SETUP SLACK BY CELL
# The worst setup slack through each cell's outputs after the swaps, for the
# hold session at the fast corner alone (flow/eco_hold.tcl), which has no slow
# corner to judge a slower twin by.
set table [open $::env(RESULTS_DIR)/5_4_eco_setup.txt w]
puts $table "# generated by flow/eco.tcl: instance and worst setup slack in ps through its outputs"
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} continue
    set worst inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[catch {sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"} pin] || $pin eq "NULL" || $pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    if {$worst != inf} {
        puts $table "[$inst getName] [format %.1f $worst]"
    }
}
close $table
