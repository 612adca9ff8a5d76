set corner $::env(VIEWS_CORNER)
set reports $::env(VIEWS_REPORTS)
set out $reports/${corner}_shift_block.txt

# LIBRARIES, LAYOUT AND PARASITICS
source $::env(AFS_ROOT)/flow/views/read_libraries.tcl
read_libraries $::env(VIEWS_LIBS) $reports/liberty
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The shift constraints as sign-off reads them, with scan_en held high, the
# drivers, derates, uncertainty and loads. The parasitics are read again so
# that the loads are timed.
set ::clock_tree_built 1
source $::env(AFS_ROOT)/constraints/afs_shift.sdc
read_spef $::env(VIEWS_SPEF)

# SCAN PORTS
# Setup and hold are counted at the port from the clk edge at the pin, as
# flow/views/figures.py counts them: setup is the period less the port's
# arrival and the slack, hold is the port's arrival less the slack. Clock to
# output is the latest arrival at the port. A port with no path is written as
# none (scan_en, which the case analysis holds).
set period [get_property [get_clocks scan_clk] period]
set stream [open $out.part w]
puts $stream "# port arc value (ps), block in shift at $corner, written by flow/views/shift_ports.tcl"
foreach port [get_ports {scan_en scan_in[*]}] {
    foreach {arc delay} {setup max hold min} {
        set end [lindex [find_timing_paths -from $port -path_delay $delay -sort_by_slack] 0]
        if {$end eq ""} {
            puts $stream "[get_full_name $port] $arc none"
            continue
        }
        set arrival [get_property [lindex [get_property $end points] 0] arrival]
        set slack [get_property $end slack]
        set value [expr {$arc eq "setup" ? $period - $arrival - $slack : $arrival - $slack}]
        puts $stream [format "%s %s %.4f" [get_full_name $port] $arc $value]
    }
}
foreach port [get_ports {scan_out[*]}] {
    set end [lindex [find_timing_paths -to $port -path_delay max -sort_by_slack] 0]
    if {$end eq ""} {
        puts $stream "[get_full_name $port] output none"
        continue
    }
    puts $stream [format "%s output %.4f" [get_full_name $port] [get_property [lindex [get_property $end points] end] arrival]]
}
close $stream
file rename -force $out.part $out
