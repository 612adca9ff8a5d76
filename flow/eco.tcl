# ECO stage on the routed database: extract, time, and mend what fails by
# swapping cells for their faster threshold-voltage twins. A twin has the same
# outline and pins, so the routing stays as it is and no net is routed again.
# A first version that rerouted the repaired nets (run r17) could not: the
# detailed router on this block needs about 44 GB and rerouted the whole
# block, which did not fit in the machine's 47 GB.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(AFS_ROOT)/flow/eco_common.tcl
read_eco_sdc

extract_and_read $::env(RESULTS_DIR)/5_4_eco.spef
set failing [report_state before]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_slew_violators

if {$failing} {
    set block [ord::get_db_block]
    set before [placement_of $block]

    # The swaps mark their nets dirty for the global router, which must be
    # open for that (swapMaster crashed in the router's callback without it).
    # Its incremental route changes guides only, not the routed wires.
    global_route -start_incremental

    # SETUP
    # Threshold-voltage swaps only: no buffer, no resize, no pin swap, no
    # clone, so that no cell moves and no pin changes its net.
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
        -skip_size_down -skip_last_gasp -verbose

    # SLEW
    # The driver of each net with a slew miss takes its fastest twin.
    set swapped 0
    set unfound 0
    foreach name [slew_violator_pins] {
        if {![string match {*\\\[*} $name]} {
            set name [string map {[ \\[ ] \\]} $name]
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            incr unfound
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            incr swapped [swap_to_fastest [get_full_name [get_cells -of_objects $driver]]]
        }
    }
    puts "eco: $swapped slew drivers swapped to their fastest twin, $unfound pins not found"

    global_route -end_incremental
    check_same_placement $block $before
    report_state after
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -format end
    report_slew_violators
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
