source $::env(AFS_ROOT)/flow/place_ports.tcl
source $::env(AFS_ROOT)/flow/scan_stitch.tcl

# Port buffers and the buffers of timing-driven placement join the supplies
# here. The flow itself connects them only at the end.
global_connect
