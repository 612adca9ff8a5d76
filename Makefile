FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD ?= openroad

BUILD := build/afs
RESULTS := $(BUILD)/results
LOGS := $(BUILD)/logs
SUMS := $(BUILD)/sums

# The platform overwrites DONT_USE_CELLS and MAKE_TRACKS from the design's
# config, so they are given here. DFFHQx4 has no scan twin, so synthesis must
# not pick it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	RESULTS_DIR=$(CURDIR)/$(RESULTS) \
	LOG_DIR=$(CURDIR)/$(LOGS) \
	REPORTS_DIR=$(CURDIR)/$(BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects \
	AFS_BUILD=$(CURDIR)/$(BUILD) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' \
	MAKE_TRACKS=$(CURDIR)/flow/make_tracks.tcl

# A stage whose checks fail loses its database, so that it runs again.
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place_gp place cts groute route final timing signoff early check clean FORCE
all: final

# STAGE INPUTS
# A stage reruns when the content of its inputs changes: its scripts, its own
# sections of flow/config.mk and the sections that every stage reads.
COMMON_SECTIONS := DESIGN|MACROS|CORNERS
synth_INPUTS := $(wildcard rtl/*.sv) flow/afs_flow.sdc constraints/afs_func.sdc \
	views/td_sensor_ss.lib views/td_sensor_ff.lib
synth_SECTIONS := SYNTHESIS
floorplan_INPUTS := flow/floorplan.py flow/scan_swap.tcl flow/post_grid.tcl \
	flow/make_tracks.tcl flow/layer_rc.tcl views/td_sensor.lef
floorplan_SECTIONS := FLOORPLAN
place_INPUTS := flow/post_global_place.tcl flow/place_ports.tcl flow/scan_stitch.tcl flow/check_placed.tcl
place_SECTIONS := PLACEMENT
legalize_INPUTS := flow/post_resize.tcl
legalize_SECTIONS := PLACEMENT
cts_INPUTS := flow/pre_cts.tcl flow/post_cts.tcl
cts_SECTIONS := CLOCK TREE
route_INPUTS := flow/pre_global_route.tcl
route_SECTIONS := ROUTING

$(SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum /dev/null $($*_INPUTS); \
	   awk -v keep='^($(COMMON_SECTIONS)|$($*_SECTIONS))$$' \
	     '/^# [A-Z ]+$$/ { section = substr($$0, 3) } section ~ keep' flow/config.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(SUMS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(SUMS)/floorplan.sum
	mkdir -p $(BUILD)/floorplan
	$(OPENROAD) -no_init -exit -python flow/floorplan.py $(RESULTS)/1_synth.odb $(BUILD)/floorplan
	$(ORFS) do-floorplan

# The sign-off feed points sit on the floorplan's M7 straps, so they are
# written again into signoff/afs.toml whenever the grid moves.
.PHONY: feedpoints
feedpoints: $(RESULTS)/2_floorplan.odb
	$(OPENROAD) -no_init -exit -python flow/feed_points.py $< signoff/afs.toml

# PLACEMENT
# The chains are stitched after global placement, and the constraints,
# macros and supplies are checked on that database.
place_gp: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(SUMS)/place.sum
	rm -f $(BUILD)/reports/3_3_checks.ok
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_3_checks
	test -f $(BUILD)/reports/3_3_checks.ok

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(SUMS)/legalize.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(SUMS)/cts.sum
	$(ORFS) do-cts

# ROUTING
# Global routing is a target of its own, so that its congestion, timing
# before repair and detours are read before the long detailed route.
groute: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(SUMS)/route.sum
	$(ORFS) do-5_1_grt
	$(OPENROAD) -no_init -exit -python flow/detours.py $@ > $(BUILD)/reports/5_1_grt_detours.rpt
	cat $(BUILD)/reports/5_1_grt_before_repair.rpt $(BUILD)/reports/5_1_grt_detours.rpt

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(SUMS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# CHECKS
check: $(RESULTS)/3_place.odb
	$(OPENROAD) -no_init -exit -python flow/check_floorplan.py $(RESULTS)/3_place.odb flow/config.mk

# Slow-corner paths of the functional mode, on any stage's database
TIMING_DB ?= 3_place.odb
timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(basename $(TIMING_DB)) TIMING_DB=$(TIMING_DB)

early: $(RESULTS)/3_place.odb
	signoff run signoff/afs.toml --early $(RESULTS)/3_place.odb

# The whole sign-off on the final database, then the project's own checks of
# what the command does not measure. Every step runs; the target fails if any
# of them failed.
signoff: final
	@status=0; \
	signoff run signoff/afs.toml --out build/signoff/afs -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	$(MAKE) --no-print-directory targets TARGETS_DB=$(RESULTS)/6_final.odb TARGETS_SPEF=$(RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory scanshift SCAN_DB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# VERIFICATION
# Reset behaviour from unknown register state on the RTL, and a shift through
# every scan chain of a placed database (the latest stage unless SCAN_DB is set).
.PHONY: fourstate scanshift
fourstate:
	tests/fourstate/run.sh

scanshift:
	tests/scanshift/run.sh $(SCAN_DB)

# TARGETS
# The targets that sign-off does not measure, on the final database or else the
# latest stage that exists
TARGETS_DB ?= $(firstword $(wildcard $(addprefix $(RESULTS)/,6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb 2_floorplan.odb)) $(RESULTS)/6_final.odb)
.PHONY: targets
targets:
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) -python flow/check_targets.py $(TARGETS_DB) $(if $(TARGETS_SPEF),--spef $(TARGETS_SPEF))

# PICTURE
# The layout picture of the README, drawn from a database and reduced to a
# palette PNG that names its source
PICTURE_DB ?= $(firstword $(wildcard $(addprefix $(RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
.PHONY: picture
picture:
	test -n "$(PICTURE_DB)"
	PICTURE_DB=$(PICTURE_DB) PICTURE_RAW=$(BUILD)/layout_raw.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash flow/layout_picture.tcl
	python3 flow/shrink_png.py $(BUILD)/layout_raw.png runs/layout.png \
	  "generated by make picture (flow/layout_picture.tcl) from $(notdir $(PICTURE_DB))"
