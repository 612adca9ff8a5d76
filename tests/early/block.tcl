# Flat timing of tests/cases/early_block.v at SS: its timing model, the
# arrivals the early view is made from, and the arrivals at a 4 fF load that
# the views must reproduce. Run by tests/early/run.sh.
foreach library $::env(EARLY_LIBS) {
    read_liberty $library
}
read_verilog tests/cases/early_block.v
link_design early_block
source tests/early/constraints.tcl
source flow/views/output_arrivals.tcl
set out $::env(EARLY_OUT)

# As flow/views/timing_model.tcl: the model from the derated constraints,
# then the arrivals with the derates at 1 and no load.
write_timing_model -library_name early_block_SS -cell_name early_block $out/early_block_SS.lib
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_output_arrivals $out/arrivals.txt

set_load 4.0 [all_outputs]
write_output_arrivals $out/flat.txt
