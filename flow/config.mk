# DESIGN
export DESIGN_NAME = afs_top
export DESIGN_NICKNAME = afs
export PLATFORM = asap7
export AFS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export AFS_BUILD ?= $(AFS_ROOT)/build/afs

export VERILOG_FILES = $(AFS_ROOT)/rtl/afs_pkg.sv $(sort $(filter-out %/afs_pkg.sv,$(wildcard $(AFS_ROOT)/rtl/*.sv)))
export SDC_FILE = $(AFS_ROOT)/flow/afs_flow.sdc
export AFS_FLOW_SDC = $(SDC_FILE)

export ASAP7_USE_VT = LVT RVT SLVT
export NUM_CORES ?= 4

# MACROS
KIT_MEMORIES = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128
PLATFORM_ASAP7 = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(foreach memory,$(KIT_MEMORIES),$(PLATFORM_ASAP7)/lef/$(memory).lef) \
                         $(AFS_ROOT)/views/td_sensor.lef
MEMORY_LIBS = $(foreach memory,$(KIT_MEMORIES),$(PLATFORM_ASAP7)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(AFS_ROOT)/views/td_sensor_ss.lib
# The memories and the sensor are black boxes with abstracts only; their cells
# stay empty in the block's GDS and the top merges their layouts.
export GDS_ALLOW_EMPTY = fake.*|td_sensor

# CORNERS
# The memories have a typical view only, which both corners take.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(AFS_ROOT)/views/td_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(AFS_ROOT)/views/td_sensor_ff.lib
export LAYER_PARASITICS_FILE = $(AFS_ROOT)/flow/layer_rc.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=

# FLOORPLAN
-include $(AFS_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(AFS_BUILD)/floorplan/pins.tcl
export POST_FLOORPLAN_TCL = $(AFS_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(AFS_BUILD)/floorplan/macros.tcl
export PDN_TCL = $(AFS_BUILD)/floorplan/grid.tcl
export POST_PDN_TCL = $(AFS_ROOT)/flow/post_grid.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(AFS_ROOT)/flow/post_global_place.tcl
export POST_RESIZE_TCL = $(AFS_ROOT)/flow/post_resize.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(AFS_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(AFS_ROOT)/flow/post_cts.tcl
# Hold is repaired to 6 ps, the loss that flat timing showed inside a block.
# At 20 ps, 12,000 endpoints failed, most by less than the margin, and repair
# did not converge (r09).
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# ROUTING
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(AFS_ROOT)/flow/pre_global_route.tcl
# NET SPLIT
# A net whose slew at a load comes within this many percent of the limit at any
# corner, after extraction of the routed block, gets a buffer for the group of
# loads that holds its worst pin (flow/split_choose.tcl; make split, which is
# not part of the flow, runs/r24). At 3%, r22's route gave only the net whose
# eight loads broke the limit at sign-off (323 ps by our extraction); at 5%
# three single-load nets at 305 to 307 ps joined it.
export SPLIT_SLEW_MARGIN = 3
