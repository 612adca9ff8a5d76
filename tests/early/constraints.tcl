# Constraints of the early timing view test (tests/early/run.sh)
create_clock -name core_clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 100 -clock core_clk [get_ports d_i]
set_output_delay 100 -clock core_clk [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
