# Only the slow corner is loaded, so that every arrival is the SS one.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(AFS_ROOT)/constraints/afs_func.sdc

set block [ord::get_db_block]
set failures {}
proc fail {section message} {
    lappend ::failures "$section: $message"
    puts "FAIL $section: $message"
}

# PARASITICS
# A routed database is extracted; anything before detailed routing is
# estimated from placement, with the clock wires on M5 as in the flow.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # The extracted network reaches the timer only through a SPEF.
    set spef $::env(OBJECTS_DIR)/clock_report.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}
puts "database $::env(CLOCK_DB), [expr {$routed ? "extracted" : "placement parasitics"}], slow corner with the functional SDC's derates"

# TREE
# Every clock net is walked from its port down through buffers and inverters.
# A clock gate starts a branch of its own; a buffer with no load is a dummy
# load of the tree builder.
set buffer_pattern {^(BUF|INV|HB|CKINV)}
proc walk {net branch level} {
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] found x0 y0
            lassign [$iterm getAvgXY] found x1 y1
            if {[blocked [list $x0 $y0] [list $x1 $y1]]} {
                lappend ::crossings [list $net $iterm]
            }
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            lappend ::macro_sinks [list $iterm $branch $level]
        } elseif {[string match ICG* [$master getName]]} {
            lappend ::gates [list $inst $iterm $level]
            set out [$inst findITerm GCLK]
            if {[$out getNet] ne "NULL"} { walk [$out getNet] [$inst getName] [expr {$level + 1}] }
        } elseif {[regexp $::buffer_pattern [$master getName]]} {
            set out_net "NULL"
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} { set out_net [$other getNet] }
            }
            if {$out_net eq "NULL" || [llength [$out_net getITerms]] < 2} {
                incr ::dummy_loads
            } else {
                incr ::tree_buffers
                walk $out_net $branch [expr {$level + 1}]
            }
        } elseif {[$master isSequential] && $pin eq "CLK"} {
            lappend ::register_sinks [list $iterm $branch $level]
        } else {
            lappend ::other_sinks $iterm
        }
    }
}

source $::env(AFS_ROOT)/flow/macro_paths.tcl

load_macro_boxes $block

proc arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} { return "" }
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} { return "" }
    return $time
}

proc spread {times} {
    set sum 0.0
    foreach time $times { set sum [expr {$sum + $time}] }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list $low [expr {$sum / [llength $times]}] $high [expr {$high - $low}]]
}

proc row {label count times} {
    lassign [spread $times] low mean high skew
    puts [format "  %-44s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high $skew]
}

set clock_count 0
set clocked_registers 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] == 0} continue
    incr clock_count
    set ::register_sinks {}
    set ::macro_sinks {}
    set ::gates {}
    set ::other_sinks {}
    set ::dummy_loads 0
    set ::tree_buffers 0
    set ::crossings {}
    foreach source $sources {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "tree" "clock $clock_name: source [get_full_name $source] is not a port with a net"
            continue
        }
        walk [$bterm getNet] free 0
    }
    puts ""
    puts "CLOCK $clock_name"
    puts "  [llength $::register_sinks] register clock pins, [llength $::macro_sinks] macro clock pins,\
        [llength $::gates] clock gates, $::tree_buffers tree buffers, $::dummy_loads dummy loads,\
        [llength $::other_sinks] other loads"
    incr clocked_registers [llength $::register_sinks]
    if {[llength $::register_sinks] == 0} {
        fail "tree" "clock $clock_name reaches no register"
        continue
    }
    if {$::tree_buffers == 0} {
        fail "tree" "clock $clock_name has no tree buffer; the tree is not built"
        continue
    }
    foreach iterm $::other_sinks {
        puts "  other load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }

    # INSERTION DELAY
    set times [dict create]
    set levels [dict create]
    set register_times {}
    foreach sink $::register_sinks {
        lassign $sink iterm branch level
        set time [arrival $iterm]
        if {$time eq ""} {
            fail "insertion" "no arrival at [[$iterm getInst] getName]/CLK"
            continue
        }
        lappend register_times $time
        dict lappend times $branch $time
        dict lappend levels $branch $level
    }
    set macro_times {}
    set macro_rows {}
    foreach sink $::macro_sinks {
        lassign $sink iterm branch level
        set time [arrival $iterm]
        if {$time eq ""} {
            fail "insertion" "no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            continue
        }
        lappend macro_times $time
        dict lappend macro_rows [[$iterm getInst] getMaster] $time
    }
    if {[llength $register_times] == 0} continue

    puts ""
    puts "  Insertion delay (ps)                             pins      min     mean      max     skew"
    row "register clock pins" [llength $register_times] $register_times
    if {[llength $macro_times] > 0} {
        row "macro clock pins" [llength $macro_times] $macro_times
        dict for {master values} $macro_rows {
            row "  [$master getName]" [llength $values] $values
        }
        set register_mean [lindex [spread $register_times] 1]
        lassign [spread $macro_times] low mean high
        puts [format "  macro clock pins against the register mean: %+.1f to %+.1f ps" \
            [expr {$low - $register_mean}] [expr {$high - $register_mean}]]
    }
    puts [format "  register skew %.1f ps, macro skew %.1f ps" [lindex [spread $register_times] 3] \
        [expr {[llength $macro_times] > 0 ? [lindex [spread $macro_times] 3] : 0.0}]]

    # BRANCHES
    if {![dict exists $times free]} {
        fail "branches" "clock $clock_name has no free branch"
        continue
    }
    set free_mean [lindex [spread [dict get $times free]] 1]
    puts ""
    puts "  Branches (ps)                          gate  registers      min     mean      max   spread  mean-free  levels"
    set gate_names [lmap gate $::gates { [lindex $gate 0] getName }]
    foreach branch [concat free $gate_names] {
        if {![dict exists $times $branch]} {
            fail "branches" "clock gate $branch drives no register"
            continue
        }
        set values [dict get $times $branch]
        lassign [spread $values] low mean high width
        set gate_time "-"
        set index [lsearch -exact $gate_names $branch]
        if {$index >= 0} {
            set gate_time [format %.1f [arrival [lindex $::gates $index 1]]]
        }
        set depth [dict get $levels $branch]
        puts [format "  %-32s %8s %10d %8.1f %8.1f %8.1f %8.1f %+10.1f  %d-%d" $branch $gate_time \
            [llength $values] $low $mean $high $width [expr {$mean - $free_mean}] \
            [tcl::mathfunc::min {*}$depth] [tcl::mathfunc::max {*}$depth]]
    }

    # CLOCK PIN SLEW
    set slews {}
    foreach sink [concat $::register_sinks $::macro_sinks] {
        set iterm [lindex $sink 0]
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend slews [list [get_property $pin slew_max_rise] [get_full_name $pin] [[$iterm getNet] getName]]
    }
    puts ""
    puts "  Worst clock pin slew (ps)"
    foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
        puts [format "  %8.1f  %s  (net %s)" {*}$entry]
    }

    # NETS ACROSS MACROS
    set flops {}
    set cells 0
    foreach crossing $::crossings {
        lassign $crossing net iterm
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend flops "[[$iterm getInst] getName] (net [$net getName])"
        } else {
            incr cells
        }
    }
    puts ""
    puts "  Clock loads reached across a macro: [llength $flops] flops, $cells tree cells and macro pins"
    foreach flop [lrange $flops 0 9] {
        puts "    $flop"
    }
}
if {$clock_count == 0} {
    fail "tree" "no clock with a source"
}
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} { incr registers }
}
if {$registers != $clocked_registers} {
    fail "tree" "[expr {$registers - $clocked_registers}] of $registers registers are on no clock tree"
}

# HOLD BUFFERS
# Each hold buffer is traced through the hold buffers after it to the pins
# that it finally feeds, and classed by them.
proc hold_buffer {inst} {
    return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp $::buffer_pattern [[$inst getMaster] getName]]}]
}

proc hold_loads {inst} {
    if {[info exists ::hold_classes($inst)]} { return $::hold_classes($inst) }
    set classes {}
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { lappend classes logic }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[hold_buffer $load]} {
                lappend classes {*}[hold_loads $load]
            } elseif {[$master isBlock]} {
                lappend classes macro
            } elseif {[$master isSequential] && $pin eq "SI"} {
                lappend classes scan
            } elseif {[$master isSequential] && $pin eq "D"} {
                lappend classes flop
            } else {
                lappend classes logic
            }
        }
    }
    set ::hold_classes($inst) [lsort -unique $classes]
    return $::hold_classes($inst)
}

set hold_count [dict create macro 0 scan 0 "scan and logic" 0 logic 0 flop 0]
set hold_total 0
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    incr hold_total
    set classes [hold_loads $inst]
    if {[llength $classes] == 0} {
        fail "hold" "[$inst getName] feeds no pin"
        continue
    }
    if {"macro" in $classes} {
        set class macro
    } elseif {$classes eq "scan"} {
        set class scan
    } elseif {"scan" in $classes} {
        set class "scan and logic"
    } elseif {$classes eq "flop"} {
        set class flop
    } else {
        set class logic
    }
    dict incr hold_count $class
}
puts ""
puts "HOLD BUFFERS $hold_total"
foreach {class label} {macro "macro inputs" scan "scan inputs only" "scan and logic" "scan and logic inputs"
                       logic "logic only" flop "functional flop D pins"} {
    puts [format "  %-24s %6d" $label [dict get $hold_count $class]]
}

puts ""
if {[llength $failures] > 0} {
    puts "CLOCK REPORT FAIL: [llength $failures] faults"
    exit 1
}
puts "CLOCK REPORT DONE"
