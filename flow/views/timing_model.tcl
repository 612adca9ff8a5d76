# The timing model of one corner and one mode, with the arrivals at its outputs
# for the early view, and in the functional mode the figures that compare the
# model with the block. Run by make views, one session each.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)
set reports $::env(VIEWS_REPORTS)
if {$mode ni {func shift}} {
    puts "views: no mode $mode"
    exit 1
}
set sdc $::env(AFS_ROOT)/constraints/afs_$mode.sdc
set stem [expr {$mode eq "func" ? $corner : "${corner}_$mode"}]

# LIBRARIES, LAYOUT AND PARASITICS
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS WITHOUT THE INPUT DRIVERS AND THE LOADS
# The functional constraints give every input a BUFx2 driver, clk too.
# write_timing_model counts an input's driver into the model's arcs (clk's
# added 50 ps at SS to every arc in r13), and the top drives these pins with
# its own cells, which it times itself, so a driver in the model would be
# counted twice. No input gets a driver here. The output loads are held back as
# well, because the model's output tables would otherwise start at the
# constraints' load and the top would count it twice.
#
# The shift model leaves scan_en free, where the shift constraints hold it high
# for sign-off's shift mode: the top times scan_en as it switches between
# shift and capture, so the model must carry its setup and hold at the scan
# flops. Held, it would have no arc.
set ::clock_tree_built 1
proc source_without_drivers_and_loads {sdc} {
    set ::loads {}
    rename set_driving_cell sdc_set_driving_cell
    rename set_load sdc_set_load
    proc ::set_driving_cell {args} {}
    proc ::set_load {args} {
        lappend ::loads $args
    }
    if {$::mode eq "shift"} {
        rename set_case_analysis sdc_set_case_analysis
        proc ::set_case_analysis {value objects} {
            if {[lmap object $objects {get_full_name $object}] ne "scan_en"} {
                sdc_set_case_analysis $value $objects
            }
        }
    }
    uplevel #0 [list source $sdc]
    rename ::set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    rename ::set_load {}
    rename sdc_set_load set_load
    if {$::mode eq "shift"} {
        rename ::set_case_analysis {}
        rename sdc_set_case_analysis set_case_analysis
    }
}
source_without_drivers_and_loads $sdc

# Derates and uncertainty off, as in the model, since the top adds its own.
proc no_margins {} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
        set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$memory]
        set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$memory]
    }
    set_clock_uncertainty 0 [all_clocks]
}

# MODEL
write_timing_model -library_name afs_top_$stem -cell_name afs_top $out/afs_top_$stem.lib

# EARLIEST AND LATEST CLOCK TO OUTPUT
# The model keeps only the latest path to each output. Every output is timed
# here as the model is written (no margin, no driver, no load), for the early
# view that flow/views/early_model.py makes. The derates then come back, since
# the clock figures below are read under them.
source $::env(AFS_ROOT)/flow/views/output_arrivals.tcl
no_margins
write_output_arrivals $reports/${stem}_outputs.txt

# CLOCK TO OUTPUT AT THE CONSTRAINTS' LOADS
# write_timing_model leaves out the net from each output's driver to its port
# when it extends the arc over the load, which cost 5.6 to 6.2 ps at 10 fF on
# af_valid_o in r25 and r28. The outputs are timed again at the constraints'
# loads, and flow/views/output_loads.py fits each table to both arrivals.
set load_file [open $reports/${stem}_loads.txt w]
foreach load $loads {
    lassign $load value ports
    foreach port $ports {
        puts $load_file "[get_full_name $port] $value"
    }
    set_load {*}$load
}
close $load_file
read_spef $::env(VIEWS_SPEF)
write_output_arrivals $reports/${stem}_outputs_loaded.txt
file rename -force $out/afs_top_$stem.lib $reports/${stem}_uncorrected.lib
exec python3 -B $::env(AFS_ROOT)/flow/views/output_loads.py $reports/${stem}_uncorrected.lib \
    $reports/${stem}_outputs.txt $reports/${stem}_outputs_loaded.txt $reports/${stem}_loads.txt \
    $out/afs_top_$stem.lib >@ stdout
if {$mode eq "shift"} {
    exit
}
source_without_drivers_and_loads $sdc

# The loads go back for the comparison below. A load set after timing is read
# wrongly until the parasitics are read again.
foreach load $loads {
    set_load {*}$load
}
read_spef $::env(VIEWS_SPEF)

# CLOCK AT THE PIN
report_clock_latency -clocks core_clk -digits 1 > $reports/${corner}_clock.rpt
set figures [open $reports/${corner}_figures.txt w]
puts $figures "mean_arrival [format %.1f [mean_clock_arrival core_clk]]"

# PATHS WITHOUT MARGINS
no_margins

set setup_end [lindex [find_timing_paths -from [get_ports pd_*_i] -path_delay max] 0]
set setup_port [get_full_name [get_property $setup_end startpoint]]
set hold_end [lindex [find_timing_paths -from [get_ports reg_*_i] -path_delay min] 0]
set hold_port [get_full_name [get_property $hold_end startpoint]]
puts $figures "period [get_property [get_clocks core_clk] period]"
puts $figures "setup_port $setup_port"
puts $figures "hold_port $hold_port"

proc report_arcs {stem} {
    global reports corner setup_port hold_port
    report_checks -from [get_ports $setup_port] -path_delay max -format json > $reports/${corner}_${stem}_setup.json
    report_checks -to [get_ports af_valid_o] -path_delay max -format json > $reports/${corner}_${stem}_output.json
    report_checks -to [get_ports af_valid_o] -path_delay min -format json > $reports/${corner}_${stem}_output_min.json
    report_checks -from [get_ports $hold_port] -path_delay min -format json > $reports/${corner}_${stem}_hold.json
}
report_arcs bare

# PATHS AS SIGNED OFF
# The functional constraints once more, as they stand, with the driver on clk.
source $sdc
report_arcs signoff

# ALARM PATH
# The sensor's Liberty gives the alarm pin no drive, so its output slew into
# about 6 fF is assigned instead.
set alarm_slew [dict get {SS 35 TT 26 FF 21} $corner]
set_assigned_transition $alarm_slew [get_pins u_sensor/droop_alarm]
puts $figures "alarm_slew $alarm_slew"
close $figures
report_checks -from [get_pins u_sensor/droop_alarm] -to [get_ports droop_alarm_o] -path_delay max \
    -format full -digits 1 > $reports/${corner}_alarm.rpt
