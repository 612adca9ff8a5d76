source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set faults 0

# CONSTRAINTS THAT MATCH NOTHING
utl::teeStringBegin
read_sdc $::env(AFS_FLOW_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
        puts "unmatched constraint: $line"
        incr faults
    }
}

# UNCONSTRAINED ENDPOINTS
# OpenSTA lists an endpoint that only a set_max_delay bounds as unconstrained,
# so each listed one is looked up for a finite slack.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set messages [utl::teeStringEnd]
set listing ""
foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ (unconstrained endpoints?|unclocked register/latch pins?)} $line -> _ listing]} continue
    if {![regexp {^\s+(\S+)$} $line -> name] || $listing eq ""} continue
    if {[string match unclocked* $listing]} {
        puts "unclocked register: $name"
        incr faults
        continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq "" || [get_property $object slack_max] eq "INF"} {
        puts "unconstrained endpoint: $name"
        incr faults
    }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "macro not fixed: $name ([$inst getPlacementStatus])"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro outside the core: $name"
        incr faults
    }
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX MY R180}} {
        puts "macro turned: $name ($orientation)"
        incr faults
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "macros overlap: $name and $other_name"
            incr faults
        }
    }
    lappend macros [list $name $box]
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            incr faults
        }
    }
}
# Cells are not legalized yet (the tie cells of floorplan repair sit at the
# core edge), so the grid is checked on its own shapes and pins only.
foreach net {VDD VSS VDDS} {
    check_power_grid -net $net -floorplanning
}

puts "placed database: $faults faults"
if {$faults == 0} {
    set done [open $::env(REPORTS_DIR)/3_3_checks.ok w]
    close $done
}
