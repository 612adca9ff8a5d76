# The clock arrival at every register of one corner and mode, under the mode's
# constraints as they stand up to their port budgets, for flow/views/handoff_sdc.py.
# Run by make views, one session each.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set sdc $::env(AFS_ROOT)/constraints/afs_$mode.sdc
set sinks $::env(VIEWS_REPORTS)/${corner}_${mode}_sinks.txt

# LIBRARIES, LAYOUT AND PARASITICS
source $::env(AFS_ROOT)/flow/views/read_libraries.tcl
read_libraries $::env(VIEWS_LIBS) $::env(VIEWS_REPORTS)/liberty
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# ARRIVALS AT THE REGISTERS
# Early or late arrival of a transition at a clock pin, from the clock's edge
# at its source, as {clock source_edge seconds} for each path. Clock paths only.
proc clock_paths {vertex transition side} {
    set found {}
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark]} {
            continue
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        lappend found [list $clock $source [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]]
    }
    $paths finish
    return $found
}

# The transition that clocks the register, or nothing for a clock gate (its
# output is a clock pin) and a pin that clocks no data.
proc active_transition {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
            continue
        }
        if {[sta::is_clock [$edge to_pin]]} {
            set active ""
            break
        }
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

proc macro_masters {} {
    set names {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isBlock]} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# One line per register clock pin: the midpoint of early and late arrival of
# its active transition, and of a rise that comes from the clock's rise (empty
# where the clock reaches it inverted). Macros are no sinks of the tree.
proc write_sinks {clock file} {
    sta::worst_slack_cmd max
    set macros [macro_masters]
    set stream [open $file w]
    puts $stream "# pin active_mid rise_mid (ps), clock $clock, corner $::corner, written by flow/views/clock_sinks.tcl"
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in $macros} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set active [active_transition $vertex]
        if {$active eq ""} {
            continue
        }
        set times {}
        set rises {}
        foreach side {min max} {
            foreach found [clock_paths $vertex $active $side] {
                lassign $found name source time
                if {$name eq $clock} {
                    lappend times $time
                }
            }
            foreach found [clock_paths $vertex rise $side] {
                lassign $found name source time
                if {$name eq $clock && $source eq "rise"} {
                    lappend rises $time
                }
            }
        }
        if {![llength $times]} {
            continue
        }
        set active_mid [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
        set rise_mid [expr {[llength $rises] ? ([tcl::mathfunc::min {*}$rises] + [tcl::mathfunc::max {*}$rises]) / 2 * 1e12 : "-"}]
        puts $stream [format "%s %.9f %s" [get_full_name $pin] $active_mid \
            [expr {$rise_mid eq "-" ? "-" : [format %.9f $rise_mid]}]]
        incr count
    }
    close $stream
    if {!$count} {
        error "clock_sinks: no register of $clock has a propagated arrival"
    }
    puts "clock_sinks: $count registers of $clock at $::corner"
}

# CONSTRAINTS
# The mode's constraints are read as sign-off reads them, except that their
# helper is not sourced: at_mean_arrival below records the arrivals at that
# point instead, and leaves the budgets at the clock edge, which nothing here
# reads.
set ::clock_tree_built 1
proc at_mean_arrival {clock} {
    write_sinks $clock $::sinks
    return [list -clock $clock]
}
set stream [open $sdc]
set text [read $stream]
close $stream
if {[regsub -all -line {^source /opt/signoff/sdc\.tcl$} $text {} text] != 1} {
    error "clock_sinks: $sdc does not source /opt/signoff/sdc.tcl exactly once"
}
if {[regexp {mean_clock_arrival} $text]} {
    error "clock_sinks: $sdc uses mean_clock_arrival, which the hand-off SDC does not resolve"
}
uplevel #0 $text
if {![file exists $sinks]} {
    error "clock_sinks: $sdc never calls at_mean_arrival"
}
