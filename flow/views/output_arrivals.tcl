# The latest and the earliest arrival at every output, for each edge, on paths
# launched by a clock, in ps from the clock edge at its pin. Called right after
# write_timing_model with the derates at 1 and no load on the outputs, it times
# the outputs as the model does; flow/views/early_model.py reads the file. An
# output whose worst path in either direction starts at no clock is written as
# unclocked.
proc write_output_arrivals {file} {
    set stream [open $file w]
    puts $stream "# port edge latest earliest (ps), written by write_output_arrivals (flow/views/output_arrivals.tcl)"
    foreach port [lsort -dictionary -index 0 [lmap port [all_outputs] {list [get_full_name $port] $port}]] {
        lassign $port name object
        foreach edge {rise fall} {
            set values {}
            foreach delay {max min} {
                set end [lindex [find_timing_paths -${edge}_to $object -path_delay $delay -unconstrained] 0]
                set clock [expr {$end eq "" ? "" : [get_property $end startpoint_clock]}]
                if {$clock in {"" NULL}} {
                    set values {}
                    break
                }
                set edge_time [lindex [$clock waveform] 0]
                set arrival [get_property [lindex [get_property $end points] end] arrival]
                lappend values [format %.4f [expr {$arrival - $edge_time}]]
            }
            if {[llength $values] == 2} {
                puts $stream "$name $edge [join $values]"
            } else {
                puts $stream "$name $edge unclocked"
            }
        }
    }
    close $stream
}
