# Extracts the routed database with OpenRCX, writes SPEF and reads it back for
# each corner. The timer takes extracted parasitics only from SPEF, and read
# once the fast corner kept the slow corner's parasitics. Sourced by the ECO
# stage (flow/eco.tcl) and make timing (flow/report_timing.tcl).
proc extract_and_read {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
