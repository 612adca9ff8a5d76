# tests/cases/early_top.v with the block read from its views: the model alone
# (EARLY_VIEW empty) or the model for max and the early view for min. Run by
# tests/early/run.sh.
if {$::env(EARLY_VIEW) eq ""} {
    read_liberty $::env(EARLY_MODEL)
} else {
    read_liberty -max $::env(EARLY_MODEL)
    read_liberty -min $::env(EARLY_VIEW)
}
read_verilog tests/cases/early_top.v
link_design early_top
source tests/early/constraints.tcl
source flow/views/output_arrivals.tcl
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_load 4.0 [all_outputs]
write_output_arrivals $::env(EARLY_ARRIVALS)
