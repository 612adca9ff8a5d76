set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set side $::env(VIEWS_SIDE)
set reports $::env(VIEWS_REPORTS)
set out $reports/${corner}_${mode}_${side}_ports.txt

# LIBRARIES
source $::env(AFS_ROOT)/flow/views/read_libraries.tcl
read_libraries $::env(VIEWS_LIBS) $reports/liberty

# LAYOUT, PARASITICS AND CONSTRAINTS
# The block side reads the final database with the block's own constraints,
# which source the sign-off helper. The hand-off side reads the netlist in
# plain sta with the hand-off SDC, as the top will, and must not meet the
# helper in any form: a file under /opt/signoff, a source line in the SDC or
# the helper's procedures after reading it stop the session.
if {$side eq "block"} {
    read_db $::env(VIEWS_DB)
    read_spef $::env(VIEWS_SPEF)
    set ::clock_tree_built 1
    source $::env(AFS_ROOT)/constraints/afs_$mode.sdc
} elseif {$side eq "handoff"} {
    set sdc $::env(VIEWS_SDC)
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    foreach file [concat $::env(VIEWS_LIBS) $::env(VIEWS_NETLIST) $::env(VIEWS_SPEF) $sdc] {
        if {[string match /opt/signoff* [file normalize $file]]} {
            error "port_slacks: $file is under /opt/signoff"
        }
    }
    if {[string first /opt/signoff $text] >= 0 || [regexp -line {^\s*source\s} $text]} {
        error "port_slacks: $sdc sources a file or names /opt/signoff"
    }
    read_verilog $::env(VIEWS_NETLIST)
    link_design afs_top
    read_spef $::env(VIEWS_SPEF)
    set ::afs_corner $corner
    read_sdc $sdc
    if {[llength [info procs ::at_mean_arrival]] || [namespace exists ::clock_arrival]} {
        error "port_slacks: the sign-off helper was loaded by $sdc"
    }
} else {
    error "port_slacks: no side $side"
}

# A load set by the constraints is timed right only once the parasitics are
# read again, as sign-off does.
read_spef $::env(VIEWS_SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_parasitic_annotation

# PORT SLACKS
# A port can start or end paths of several groups (rst_n has its bound and the
# recovery checks), so the ends are sorted by slack and the first is taken.
proc worst_slack {port direction delay} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set end [lindex [find_timing_paths $option $port -path_delay $delay -sort_by_slack] 0]
    if {$end eq ""} {
        return none
    }
    return [format %.6f [get_property $end slack]]
}

set stream [open $out.part w]
puts $stream "# port direction setup hold (ps), $side at $corner in $mode, written by flow/views/port_slacks.tcl"
foreach pair [lsort -dictionary -index 0 [lmap port [concat [all_inputs] [all_outputs]] {list [get_full_name $port] $port}]] {
    lassign $pair name port
    if {$name eq "clk"} {
        continue
    }
    set direction [get_property $port direction]
    puts $stream "$name $direction [worst_slack $port $direction max] [worst_slack $port $direction min]"
}
close $stream
file rename -force $out.part $out
