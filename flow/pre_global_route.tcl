# TIMING BEFORE REPAIR
# Floorplans are compared on timing with global-route parasitics before any
# repair, and the flow has no hook between routing and repair, so the report
# is put ahead of its first repair step.
rename repair_design_helper flow_repair_design_helper
proc repair_design_helper {args} {
    set report [open $::env(REPORTS_DIR)/5_1_grt_before_repair.rpt w]
    puts $report "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $report "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $report "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    puts $report "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
    close $report
    report_checks -path_delay max -group_path_count 5 -format end
    flow_repair_design_helper {*}$args
}
