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

proc slower_twin {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour] || $flavour eq "R"} {
        return ""
    }
    set twin ${stem}[dict get {SL L L R} $flavour]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

# CLOCK TREE CELLS
set ::clock_cell_pattern {^(BUF|INV|HB|CKINV|ICG)}

# Each clock-tree cell with the registers below it, walked from the clock
# ports. Returns a dict: cell name -> {parent level registers}.
proc clock_tree_cells {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
            clock_walk [$bterm getNet] "" 0 cells
        }
    }
    return $cells
}

proc clock_walk {net parent level cells_var} {
    upvar $cells_var cells
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock]} continue
        if {[regexp $::clock_cell_pattern [$master getName]]} {
            set out "NULL"
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} { set out [$other getNet] }
            }
            if {$out eq "NULL" || [dict exists $cells $name]} continue
            dict set cells $name [list $parent $level {}]
            clock_walk $out $name [expr {$level + 1}] cells
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            # The register counts for every cell above it.
            set up $parent
            while {$up ne ""} {
                lassign [dict get $cells $up] grand up_level registers
                lappend registers "$name/CLK"
                dict set cells $up [list $grand $up_level $registers]
                set up $grand
            }
        }
    }
}

proc clock_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} { return "" }
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} { return "" }
    return $time
}

# Arrival of every register clock pin on the tree, as a dict.
proc register_arrivals {cells} {
    set times [dict create]
    dict for {name entry} $cells {
        foreach pin [lindex $entry 2] {
            if {![dict exists $times $pin]} {
                set time [clock_arrival $pin]
                if {$time ne ""} { dict set times $pin $time }
            }
        }
    }
    return $times
}

proc arrival_spread {times} {
    set values [dict values $times]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

proc faster_twin {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour] || $flavour eq "SL"} {
        return ""
    }
    set twin ${stem}[dict get {R L L SL} $flavour]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

# BALANCING
# The tree builder balances to 44 ps of register skew on estimated wires, and
# the routed tree reads 77 to 78 ps (runs r19 and r22). A tree cell whose
# registers all arrive more than the margin before the mean takes its slower
# threshold-voltage twin, and one whose registers all arrive late its faster
# twin. Twins share outline and pins, so no wire changes. Levels are taken
# from the leaves up, so that the smallest group is moved first, and two
# passes let a cell go from SLVT to LVT to RVT.
# A later clock takes hold slack from the paths into its registers and setup
# slack from the paths out of them, and an earlier one the reverse. A cell
# moves only where those slacks exceed the guard, which allows for one swap
# at one end of a path; what is left to mend goes to the setup and hold swaps.
set ::skew_passes 2
set ::skew_guard 20.0

# The worst slack at the registers' data inputs or outputs.
proc register_slack {registers side property} {
    set worst 1e9
    foreach clock_pin $registers {
        set inst [get_cells [string range $clock_pin 0 end-4]]
        foreach pin [get_pins -quiet -of_objects $inst] {
            set direction [get_property $pin direction]
            if {$side eq "in" && ($direction ne "input" || [get_property $pin lib_pin_name] eq "CLK")} continue
            if {$side eq "out" && $direction ne "output"} continue
            set slack [get_property $pin $property]
            if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

proc skew_move_allowed {registers direction} {
    if {$direction eq "slower"} {
        set hold [register_slack $registers in slack_min]
        set setup [register_slack $registers out slack_max]
    } else {
        set hold [register_slack $registers out slack_min]
        set setup [register_slack $registers in slack_max]
    }
    return [expr {$hold > $::skew_guard && $setup > $::skew_guard}]
}

proc balance_register_skew {margin} {
    set cells [clock_tree_cells]
    set times [register_arrivals $cells]
    if {[dict size $times] == 0} {
        error "skew: no register clock pin has an arrival"
    }
    lassign [arrival_spread $times] low mean high skew
    puts [format "skew before: %d registers, %d tree cells, arrivals %.1f to %.1f ps, mean %.1f, skew %.1f" \
        [dict size $times] [dict size $cells] $low $high $mean $skew]
    set deepest 0
    dict for {name entry} $cells {
        set deepest [expr {max($deepest, [lindex $entry 1])}]
    }
    set slower 0
    set faster 0
    for {set pass 0} {$pass < $::skew_passes} {incr pass} {
        for {set level $deepest} {$level >= 0} {incr level -1} {
            set swaps {}
            dict for {name entry} $cells {
                lassign $entry parent cell_level registers
                if {$cell_level != $level || [llength $registers] == 0} continue
                set values {}
                foreach pin $registers {
                    if {[dict exists $times $pin]} { lappend values [dict get $times $pin] }
                }
                if {[llength $values] == 0} continue
                set first [tcl::mathfunc::min {*}$values]
                set last [tcl::mathfunc::max {*}$values]
                set master [get_property [get_cells $name] ref_name]
                if {$last < $mean - $margin} {
                    set twin [slower_twin $master]
                    if {$twin ne "" && [skew_move_allowed $registers slower]} {
                        lappend swaps $name $twin slower
                    }
                } elseif {$first > $mean + $margin} {
                    set twin [faster_twin $master]
                    if {$twin ne "" && [skew_move_allowed $registers faster]} {
                        lappend swaps $name $twin faster
                    }
                }
            }
            foreach {name twin direction} $swaps {
                if {[replace_cell $name $twin]} { incr $direction }
            }
            if {[llength $swaps] > 0} {
                set times [register_arrivals $cells]
                lassign [arrival_spread $times] low mean high skew
                puts [format "skew pass %d, level %d: %d cells swapped, arrivals %.1f to %.1f ps, mean %.1f, skew %.1f" \
                    $pass $level [expr {[llength $swaps] / 3}] $low $high $mean $skew]
            }
        }
    }
    puts [format "skew after: %d cells slower, %d faster, arrivals %.1f to %.1f ps, mean %.1f, skew %.1f" \
        $slower $faster $low $high $mean $skew]
}

# The worst setup slack of every path through any pin of an instance
proc setup_slack_through {inst} {
    set worst inf
    foreach pin [get_pins -quiet -of_objects $inst] {
        foreach path [find_timing_paths -path_delay max -through $pin -group_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [get_property $path slack]])}]
        }
    }
    return $worst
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

# TIMING BEFORE
# The port budgets count from the mean clock arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(AFS_FLOW_SDC)
set_propagated_clock [all_clocks]

# Sign-off read a load 0.9 ps over the 320 ps slew limit where this session
# read it just under (run r22), so the session aims 2% below the limit.
set_max_transition 313.6 [current_design]

extract_and_read $::env(RESULTS_DIR)/5_4_eco.spef
set failing [report_state before]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_slew_violators

set block [ord::get_db_block]
set before [placement_of $block]

# The swaps mark their nets dirty for the global router, which must be
# open for that (swapMaster crashed in the router's callback without it).
# It is never closed, so that it routes nothing, and this session writes
# no database.
global_route -start_incremental

# REGISTER SKEW
# Clock-tree cells whose registers all arrive more than 10 ps before or after
# the mean take a slower or faster twin. This comes first, since every setup
# and hold slack depends on the clock arrivals.
balance_register_skew 10.0
set failing [report_state "after skew"]

if {$failing} {

    # SETUP
    # Threshold-voltage swaps only: no buffer, no resize, no pin swap, no
    # clone, so that no cell moves and no pin changes its net.
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
        -skip_size_down -skip_last_gasp -verbose

    # SLEW
    # The driver of each net with a miss takes its fastest twin, as do the
    # cells that drive its inputs, since a sharper input edge gives a sharper
    # output. Where that is not enough, loads with 50 ps of setup slack take
    # their RVT twin, whose input capacitance is about 8% below SLVT's.
    set swapped 0
    set unloaded 0
    set unfound 0
    for {set round 0} {$round < 3} {incr round} {
        set nets {}
        foreach name [slew_violator_pins] {
            if {![string match {*\\\[*} $name]} {
                set name [string map {[ \\[ ] \\]} $name]
            }
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                incr unfound
                continue
            }
            lappend nets [get_nets -quiet -of_objects $pin]
        }
        if {$nets eq {}} break
        foreach net [lsort -unique $nets] {
            set changed 0
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                incr changed [swap_to_fastest [get_full_name $cell]]
                if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name]]} continue
                foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                    # A register's clock pin leads into the tree.
                    if {[get_property $input lib_pin_name] eq "CLK"} continue
                    set input_net [get_nets -quiet -of_objects $input]
                    if {$input_net eq ""} continue
                    foreach upstream [get_pins -quiet -of_objects $input_net -filter "direction == output"] {
                        incr changed [swap_to_fastest [get_full_name [get_cells -of_objects $upstream]]]
                    }
                }
            }
            incr swapped $changed
            if {$changed > 0 && $round == 0} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [get_property $cell ref_name] -> stem]} continue
                if {[[ord::get_db] findMaster ${stem}R] eq "NULL"} continue
                if {[setup_slack_through $cell] < 50.0} continue
                if {[replace_cell $cell ${stem}R]} { incr unloaded }
            }
        }
    }
    puts "eco: $swapped cells on slew misses swapped to their fastest twin, $unloaded loads to RVT, $unfound pins not found"
    report_slew_violators

    # HOLD
    # A hold miss takes a slower twin for one cell of its path that has setup
    # slack to spare, launching register included. After routing, the gated
    # branches' clocks at FF arrived up to 33 ps after the launching
    # registers' on paths that had kept only the 6 ps margin of the repair
    # after global routing (run r19).
    # The paths' cells are read out first: a path found by the timer is
    # not valid after the next search or any swap.
    # Paths are mended to 2 ps, which leaves a margin for the sign-off
    # timer's own reading of the same database.
    set hold_target 2.0
    set hold_swaps 0
    for {set round 0} {$round < 4 && [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_target} {incr round} {
        set candidates {}
        foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 500 -endpoint_path_count 1] {
            set cells {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"} {
                    lappend cells [get_cells -of_objects $pin]
                }
            }
            lappend candidates $cells
        }
        set touched {}
        foreach cells $candidates {
            foreach inst $cells {
                if {$inst in $touched} break
                set twin [slower_twin [get_property $inst ref_name]]
                if {$twin eq "" || [setup_slack_through $inst] < 100.0} continue
                replace_cell $inst $twin
                lappend touched $inst
                incr hold_swaps
                break
            }
        }
        if {$touched eq {}} break
    }
    puts "eco: $hold_swaps cells on hold misses swapped to a slower twin"

    report_state after
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -format end
    report_slew_violators
}
check_same_placement $block $before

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
