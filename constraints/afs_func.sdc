# CORE CLOCK
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files and region-list SRAMs have a typical Liberty view only,
# so their delays get 10% either way instead of 5%.
foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# MODE
# Scan enable is held low in functional mode. Shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [get_ports pd_*_o]
set_load 10.0 [get_ports af_*_o]
set_load 5.0 [get_ports reg_*_o]
set_load 5.0 [get_ports {droop_alarm_o scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# PD map on the west edge
set_input_delay {*}$outside -max 440 [get_ports pd_*_i]
set_input_delay {*}$outside -min 0 [get_ports pd_*_i]
set_output_delay {*}$outside -max 440 [get_ports pd_*_o]
set_output_delay {*}$outside -min 0 [get_ports pd_*_o]

# AF result on the east edge
set_input_delay {*}$outside -max 610 [get_ports af_*_i]
set_input_delay {*}$outside -min 0 [get_ports af_*_i]
set_output_delay {*}$outside -max 610 [get_ports af_*_o]
set_output_delay {*}$outside -min 0 [get_ports af_*_o]

# register port on the north edge
set_input_delay {*}$outside -max 550 [get_ports reg_*_i]
set_input_delay {*}$outside -min 0 [get_ports reg_*_i]
set_output_delay {*}$outside -max 550 [get_ports reg_*_o]
set_output_delay {*}$outside -min 0 [get_ports reg_*_o]

# scan ports on the south edge
set_input_delay {*}$outside -max 555 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 555 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# CROSSINGS
# rst_n is asynchronous and reaches only the reset synchronizer (u_reset_sync).
# Its delay is bounded to one core period and its hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The strobe is asynchronous to the core clock and reaches only the first
# stage of the strobe synchronizer in u_sensor_sync. No clock is created on
# sample_clk, because it clocks nothing in the block and the sensor Liberty
# gives it no arc. Its delay is bounded to one core period from the pin and its
# hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_pins u_sensor/sample_clk]
set_false_path -hold -from [get_pins u_sensor/sample_clk]

# The codes are stable from 5 ns after each strobe and are captured no earlier
# than 6.2 ns after it, on the synchronized strobe. Their delay is bounded to
# one core period and their hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_pins {u_sensor/temp_code[*] u_sensor/droop_code[*]}]
set_false_path -hold -from [get_pins {u_sensor/temp_code[*] u_sensor/droop_code[*]}]

# SENSOR ALARM
# The droop alarm runs unregistered through buffers to the chip's clock
# throttle and has no clock. Its delay from the sensor pin to the port is
# bounded instead of a port budget, so that repair keeps the path short.
set_max_delay 150 -from [get_pins u_sensor/droop_alarm] -to [get_ports droop_alarm_o]

# The alarm also reaches the first stage of the droop synchronizer in u_regs,
# to which it is asynchronous. That path is bounded to one core period from
# the pin and its hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_pins u_sensor/droop_alarm] -to [all_registers -data_pins]
set_false_path -hold -from [get_pins u_sensor/droop_alarm] -to [all_registers -data_pins]
