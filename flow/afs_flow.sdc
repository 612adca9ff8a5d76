source $::env(AFS_ROOT)/constraints/afs_func.sdc

# SCAN ENABLE
# Scan enable is left free in the flow, so that repair also sees the shift
# paths and fixes their hold. It switches only in shift, where the scan clock
# leaves 7 ns inside the block, so its setup is bounded by that and not by the
# core period. Sign-off holds it at one value in each mode's own SDC.
unset_case_analysis [get_ports scan_en]
set_max_delay 7000 -from [get_ports scan_en]
