# Net split (make split), second session: insert the buffers that
# flow/split_choose.tcl planned (5_4_split_plan.txt) on the routed database,
# legalize them with every other cell locked, and route the changed nets.
# Writes 5_4_split.odb (make split, not part of the flow: in r24 the detailed
# route went over the whole block in each pass and kept spacing violations
# that the routed database did not have). Without a planned split the
# database is written unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# SPLIT_PLAN names another plan, for the check's bad input.
set plan_file $::env(RESULTS_DIR)/5_4_split_plan.txt
if {[info exists ::env(SPLIT_PLAN)] && $::env(SPLIT_PLAN) ne ""} {
    set plan_file $::env(SPLIT_PLAN)
}
set plan {}
set source [open $plan_file]
foreach line [split [read $source] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    lappend plan $line
}
close $source
set out $::env(RESULTS_DIR)/5_4_split.odb
if {$plan eq {}} {
    puts "split: nothing planned"
    orfs_write_db $out
    exit
}

source $::env(AFS_ROOT)/flow/split_groups.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INSERTION
# Fillers make room for the buffers and come back after routing. The
# global router's incremental mode tracks the nets that the insertion changes
# and routes only those again.
remove_fillers
global_route -start_incremental
set new {}
set index 0
foreach line $plan {
    set loads [lassign $line net_name master x y]
    set name split_buf_${index}_
    # The command may append a number to the names that it is given.
    insert_buffer -buffer_cell $master -net [get_nets $net_name] \
        -load_pins [lmap load $loads {db_sta_pin $load}] \
        -location [list $x $y] -buffer_name $name -net_name split_net_${index}_
    set cell [get_cells -quiet ${name}*]
    if {[llength $cell] != 1} {
        error "split: [llength $cell] cells named ${name}* after the insertion"
    }
    set name [get_full_name $cell]
    lappend new $name
    puts "split: $name ($master) takes [llength $loads] loads of $net_name at ($x, $y) um"
    incr index
}

# LEGALIZATION
# Every cell but the new buffers is locked, so that only these move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set wanted {}
foreach name $new {
    dict set wanted $name [[$block findInst $name] getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach name $new {
    lassign [dict get $wanted $name] x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    puts [format "split: %s legalized %.2f um from its planned place" $name \
        [expr {hypot($x1 - $x0, $y1 - $y0) / double($dbu)}]]
}
check_placement -verbose
global_route -end_incremental

# GUIDES
# The detailed router takes every net with route guides as a net to route.
# With the guides of every net kept (r24), it went over the whole block in
# each pass and kept spacing violations that the routed database did not
# have. Only the nets of the new buffers keep their guides: the router then
# assigned tracks to those two nets alone, but still went over the whole
# block and met 34 violations by 30% of its first pass (r24, third try).
set changed {}
foreach name $new {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}
set cleared 0
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && [llength [$net getGuides]] > 0} {
        $net clearGuides
        incr cleared
    }
}
puts "split: route guides kept for [dict size $changed] nets ([join [dict keys $changed] {, }]), cleared for $cleared"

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
set drc_report $::env(REPORTS_DIR)/5_4_split_drc.rpt
set arguments [concat [list -output_drc $drc_report -verbose 1] $arguments]
# SPLIT_DRT_ARGS adds arguments, such as -droute_end_iter 1 to read the
# violations of the first pass.
if {[info exists ::env(SPLIT_DRT_ARGS)]} {
    lappend arguments {*}$::env(SPLIT_DRT_ARGS)
}

proc route_and_count {arguments drc_report} {
    file delete -force $drc_report
    detailed_route {*}$arguments
    set violations 0
    if {[file exists $drc_report]} {
        set report [open $drc_report]
        foreach line [split [read $report] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr violations
            }
        }
        close $report
    }
    return $violations
}

set violations [route_and_count $arguments $drc_report]
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    set violations [route_and_count $arguments $drc_report]
}
if {[check_antennas]} {
    error "split: antenna violations remain after three repairs"
}
if {$violations > 0} {
    error "split: $violations routing violations remain ($drc_report)"
}
if {![design_is_routed]} {
    error "split: the design has unrouted nets"
}

# Fillers come back after routing, as in the flow's own order (route, then
# fill). With the fillers placed before routing (r24), the router's first
# pass over the block left 146 violations, 44 of them M1 spacing, where the
# routed database had none; that the fillers caused them is not shown.
filler_placement $::env(FILL_CELLS)
check_placement
puts "split: [llength $new] buffers inserted and routed, 0 routing violations"
orfs_write_db $out
