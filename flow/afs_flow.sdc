source $::env(AFS_ROOT)/constraints/afs_func.sdc

# SCAN ENABLE
# Scan enable is left free in the flow, so that repair also sees the shift
# paths and fixes their hold. It switches only in shift, where the scan clock
# leaves 7 ns inside the block, so its setup is bounded by that and not by the
# core period. Sign-off holds it at one value in each mode's own SDC.
unset_case_analysis [get_ports scan_en]
set_max_delay 7000 -from [get_ports scan_en]

# PORT HOLD MARGIN
# Repair holds the paths from the data input ports 25 ps beyond their
# budget. In r42 the path from scan_in[3] to the first flop of chain 3 kept
# the repair's 6 ps at global route and read -23.8 ps on the routed block in
# the flow's timing and -14.3 ps at FF in sign-off; the input ports' paths
# lost 20 to 30 ps of hold in routing. Scan enable is left out: sign-off
# holds it constant in both modes.
set_input_delay {*}$outside -min -25 [get_ports {pd_*_i af_*_i reg_*_i scan_in[*]}]
