source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_DB)
source $::env(LAYER_PARASITICS_FILE)

# The functional mode of sign-off, with the scan enable held low. Clocks are
# propagated from the tree stage on, and routed databases are extracted and
# their SPEF read back for each corner.
set stage [string index $::env(TIMING_DB) 0]
if {$stage >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(AFS_ROOT)/constraints/afs_func.sdc
if {$stage >= 5 && ![string match 5_1_* $::env(TIMING_DB)]} {
    source $::env(AFS_ROOT)/flow/extract_spef.tcl
    extract_and_read $::env(RESULTS_DIR)/timing_[file rootname $::env(TIMING_DB)].spef
} else {
    estimate_parasitics -placement
}

# SUMMARY
report_wns -max
report_tns -max
report_wns -min
report_tns -min
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 1
}
report_design_area

# CLOCK TREE
if {$stage >= 4} {
    report_clock_skew -setup
    report_clock_skew -hold
    report_clock_latency
    foreach pin [get_pins -quiet {*.u_macro/clk *.u_macro/rclk *.u_macro/wclk}] {
        set arrival [get_property $pin arrival_max_rise]
        puts "memory clock [get_full_name $pin] $arrival"
    }
}

# WORST PATHS
report_checks -corner slow -path_delay max -path_group core_clk -group_path_count 400 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -path_group core_clk -group_path_count 6 -unique_paths_to_endpoint -fields {fanout cap slew} -digits 1
