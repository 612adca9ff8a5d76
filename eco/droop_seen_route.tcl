# ECO droop_seen, second session: route the nets that the ECO adds or changes
# while every other wire is held, then fill. eco/droop_seen_hold.py has made
# each untouched routed net special, its wire copied into special wires, and
# destroyed the touched nets' wires (6_3_eco_held.odb). After the route this
# session takes the special wires off again, places the fillers and writes
# 5_route_held.odb, whose held wires eco/droop_seen_hold.py release checks
# against their signatures (5_route.odb) for the base's timing repair
# (flow/eco.tcl and flow/eco_apply.py), which writes 6_1_fill.odb for the
# flow's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_3_eco_held.odb 6_0_base.sdc

set block [ord::get_db_block]
set touched {}
# The nets that this round routes (eco/droop_seen_hold.py): each has lost its
# wire and has route guides.
set source [open $::env(RESULTS_DIR)/6_3_eco_routed.txt]
foreach line [split [read $source] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "cell *" $line]} continue
    if {![regexp {^net\s+(\S+)$} $line -> name]} { error "eco: unread line of 6_3_eco_routed.txt: $line" }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    if {[llength [$net getGuides]] == 0} { error "eco: net $name to route has no route guide" }
    if {[$net getWire] ne "NULL"} { error "eco: net $name to route still has a wire" }
    dict set touched $name 1
}
close $source

# WIRES
# The route trial (runs/r30) kept every other net's wires as regular wires and
# gave guides to the touched nets alone, as r24's third try did. The router
# then ripped up untouched nets to mend its violations and stopped at 45% with
# DRT-1231 on the pin of such a net; r31 therefore routed the whole block
# again. Held as special wires, the untouched nets are fixed shapes to the
# router: it routes the touched nets alone, around them.
set held 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net isSpecial]} {
        incr held
    } elseif {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
        error "eco: [$net getName] is neither routed nor held"
    }
}
puts "eco: [dict size $touched] nets to route, $held nets held"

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

# RELEASE
# The placement check takes a special wire over a cell's pins for a blocked
# layer (DPL-0010 on 17,633 cells in r32), so the held nets lose
# their special wires and become regular nets again before the fillers go in,
# as the base placed its fillers on a routed block. eco/droop_seen_hold.py
# release then checks every held wire against its signature.
set released 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || ![$net isSpecial]} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    incr released
}
if {$released != $held} {
    error "eco: $held nets were held, $released released"
}
puts "eco: special wires taken off the $released held nets"

filler_placement $::env(FILL_CELLS)
check_placement
write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: routed with 0 violations"
orfs_write_db $::env(RESULTS_DIR)/5_route_held.odb
