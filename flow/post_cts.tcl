# MEMORY CLOCK PINS
# Each memory gets a leaf buffer of its own beside its clock pins, fed from
# the net above the nearest register's leaf. Joined to that leaf directly, the
# region-list SRAMs were clocked 150 ps after their neighbours, because the
# leaf's wire ran to their pins at the far edge of the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set memories [dict create]
foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name register
    dict lappend memories $inst_name [list $pin_name $register]
}
set count 0
dict for {inst_name pins} $memories {
    set memory [$block findInst $inst_name]
    set register [lindex $pins 0 1]
    set leaf [[[$block findInst $register] findITerm CLK] getNet]
    set source $leaf
    set leaf_driver [$leaf getDrivingITerm]
    if {$leaf_driver ne "NULL"} {
        set leaf_input [[$leaf_driver getInst] findITerm A]
        if {$leaf_input ne "NULL"} {
            set source [$leaf_input getNet]
        }
    }

    set buffer [odb::dbInst_create $block $leaf_master clkbuf_memory_$count]
    set net [odb::dbNet_create $block clknet_memory_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$memory findITerm [lindex $pin 0]] connect $net
    }

    lassign [[$memory findITerm [lindex $pins 0 0]] getAvgXY] found pin_x pin_y
    set box [$memory getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - 3 * $dbu - [$leaf_master getWidth]}]
    } else {
        set x [expr {[$box xMax] + 3 * $dbu}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    incr count
}
puts "memory leaf buffers: $count"

# SCAN INPUTS
# The stitcher joins each scan input straight to its chain's first flop, and
# hold repair cannot delay a path that no cell drives (r08 stopped at -58 ps
# on u_lane3.s1_disp[9]/SI). Each scan input gets a buffer at its pin.
set core [$block getCoreArea]
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set port_net [$bterm getNet]
    set port_name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_master input_buffer_$port_name]
    set net [odb::dbNet_create $block input_$port_name]
    foreach iterm [$port_net getITerms] {
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(AFS_FLOW_SDC)
detailed_placement
estimate_parasitics -placement

# TREE
report_clock_skew -setup
report_clock_skew -hold

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
