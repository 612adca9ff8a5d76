# SLEW MARGIN
# Both slew repairs of this stage aim at 80% of the limit. Extraction of the
# routed block read slews 7 to 17% above the global-route estimates on the
# long nets that still broke the 320 ps limit at sign-off (r17).
set ::env(SLEW_MARGIN) 20

# SETUP MARGIN
# Timing repair after global route aims at 20 ps of setup slack. In r42 it
# reached +0.1 ps on the global-route estimate, the routed block read
# -68.7 ps on the seam unit's group search, and the ECO stage's threshold-
# voltage swaps won back 57.8 ps of that, leaving -10.9 ps.
set ::env(SETUP_SLACK_MARGIN) 20

# TIMING BEFORE REPAIR, AND WIDE NETS
# Floorplans are compared on timing with global-route parasitics before any
# repair, and the flow has no hook between routing and repair, so the report
# is put ahead of its first repair step. The nets of many loads are split
# after that first repair (flow/groute_split.tcl).
source $::env(AFS_ROOT)/flow/groute_split.tcl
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
    split_wide_nets
}

# LAYER ADJUSTMENTS
# M2 carries most pin access, and the detailed router's first pass on r16
# left 45,388 violations, most of them end-of-line keep-out, spacing and
# shorts on M2 and M3. Global routing leaves more room there and moves wires
# up to M4 to M7, which it used at 31% and less.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.20

# CLOCK LAYERS
# Above the tree's leaves, clock nets are kept to M5 to M7. On M4 to M6 the
# trunk nets in the west half of the core were routed at twice their half
# perimeter around the derated M4, 13 to 17 ps a level, and the registers there
# arrived up to 80 ps after those in the east (r17: 89.0 ps of skew, 44 ps at
# the tree stage).
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SLEW AFTER TIMING REPAIR
# The flow repairs slew before its timing repair and routes the changed nets
# only afterwards. In r19, 26 pins of one 99-load net were over the limit in
# the global-route database after repair (345 ps, extracted 355 ps at SS), so
# slew is repaired once more on the routed estimate after the timing repair.
rename repair_timing_helper flow_repair_timing_helper
#
# REPAIR AFTER REROUTING
# The repair estimates the nets that it adds or changes from their pins, and
# the global router then routes them round the congestion. In r43 the repair
# ended at -3.7 ps of its own reading, and once the new nets were routed the
# seam unit's key broadcast (u_seam.key to u_seam.keep_group) read -46.0 ps.
# So the timing is read again on the routed estimate and repaired again, up
# to three more times, while the worst setup slack is under 10 ps.
proc repair_timing_helper {args} {
    flow_repair_timing_helper {*}$args
    for {set pass 1} {1} {incr pass} {
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts [format "repair after rerouting, pass %d: setup %.1f ps, hold %.1f ps" $pass $setup $hold]
        if {$setup >= 10.0 || $pass > 3} break
        flow_repair_timing_helper {*}$args
    }
    flow_repair_design_helper
}
