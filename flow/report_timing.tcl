source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_DB)
source $::env(LAYER_PARASITICS_FILE)

# The functional mode of sign-off, with the scan enable held low
read_sdc $::env(AFS_ROOT)/constraints/afs_func.sdc
estimate_parasitics -placement

# SUMMARY
report_wns -max
report_tns -max
report_wns -min
report_tns -min
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 1
}
report_design_area

# WORST PATHS
report_checks -corner slow -path_delay max -path_group core_clk -group_path_count 400 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -path_group core_clk -group_path_count 6 -unique_paths_to_endpoint -fields {fanout cap slew} -digits 1
