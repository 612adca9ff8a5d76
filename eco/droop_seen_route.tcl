# ECO droop_seen, second session: route the nets that the first session added
# or changed (6_2_eco_nets.txt) on the placed ECO database, with every other
# net taken as routed, then fill. Writes 6_1_fill.odb for the flow's final
# report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_2_eco_placed.odb 6_0_base.sdc

set block [ord::get_db_block]
set touched {}
set source [open $::env(RESULTS_DIR)/6_2_eco_nets.txt]
foreach line [split [read $source] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[$block findNet $line] eq "NULL"} { error "eco: no net $line" }
    dict set touched $line 1
}
close $source

# GUIDES
# The detailed router takes every net with route guides as a net to route, so
# only the touched nets keep theirs (the method of r24's third try).
set kept 0
set cleared 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} {
        if {[llength [$net getGuides]] == 0} { error "eco: [$net getName] has no route guide" }
        incr kept
    } elseif {[llength [$net getGuides]] > 0} {
        $net clearGuides
        incr cleared
    }
}
puts "eco: route guides kept for $kept nets, cleared for $cleared"

# The touched nets lose their old wires, which still reach pins that the first
# session moved to other nets, and are routed again whole.
set destroyed 0
dict for {name _} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires of $destroyed touched nets destroyed"

# FILLERS
# The base was routed before its fillers were placed, and so is the ECO.
remove_fillers

# DETAILED ROUTE
# The route stage's own arguments (the flow's detail_route.tcl).
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set drc_report $::env(REPORTS_DIR)/6_3_eco_route_drc.rpt
lappend arguments -output_drc $drc_report -drc_report_iter_step 1 -verbose 1
# ECO_DRT_ARGS adds arguments, such as -droute_end_iter 1 for a trial.
if {[info exists ::env(ECO_DRT_ARGS)]} {
    lappend arguments {*}$::env(ECO_DRT_ARGS)
}
file delete -force $drc_report
detailed_route {*}$arguments

set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $report
}
if {[check_antennas]} {
    error "eco: antenna violations after the route"
}
if {$violations > 0} {
    error "eco: $violations routing violations remain ($drc_report)"
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: [dict size $touched] nets routed, 0 routing violations"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
