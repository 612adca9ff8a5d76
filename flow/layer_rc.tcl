source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and
# above, and M5 (19 ohm/um) is nearer to what it gets.
set_wire_rc -clock -layer M5

# M8 and M9 carry no resistance in the platform, which stops the grid analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
