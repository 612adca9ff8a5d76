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

.PHONY: all synth floorplan place_gp place cts groute route final split timing signoff early check clean FORCE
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
cts_INPUTS := flow/pre_cts.tcl flow/post_cts.tcl flow/macro_paths.tcl flow/scan_stitch.tcl
cts_SECTIONS := CLOCK TREE
route_INPUTS := flow/pre_global_route.tcl flow/groute_split.tcl flow/split_groups.tcl
route_SECTIONS := ROUTING
eco_INPUTS := flow/eco.tcl flow/eco_hold.tcl flow/extract_spef.tcl flow/eco_apply.py
eco_SECTIONS := ROUTING
split_INPUTS := flow/split_choose.tcl flow/split_route.tcl flow/split_groups.tcl flow/extract_spef.tcl
split_SECTIONS := ROUTING|NET SPLIT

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
# written again into signoff/afs_power.toml whenever the grid moves.
.PHONY: feedpoints
feedpoints: $(RESULTS)/2_floorplan.odb
	$(OPENROAD) -no_init -exit -python flow/feed_points.py $< signoff/afs_power.toml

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

# ECO AND FINAL
# The ECO stage extracts the routed database and mends what still fails by
# threshold-voltage swaps, which keep every wire: flow/eco.tcl chooses them
# with both corners loaded, flow/eco_hold.tcl adds the hold swaps at the fast
# corner alone, and flow/eco_apply.py makes them. It stands in for the flow's fill step, which
# has nothing to do on this kit, and writes 6_1_fill.odb.
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(SUMS)/eco.sum
	rm -f $(RESULTS)/6_1_fill.odb $(RESULTS)/5_4_eco_swaps.txt $(RESULTS)/5_4_eco_setup.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold CORNERS=fast
	$(OPENROAD) -no_init -exit -python flow/eco_apply.py $(RESULTS)/5_route.odb \
	  $(RESULTS)/5_4_eco_swaps.txt $(RESULTS)/6_1_fill.odb > $(LOGS)/5_5_eco_apply.log 2>&1 \
	  || { tail -5 $(LOGS)/5_5_eco_apply.log; exit 1; }
	tail -4 $(LOGS)/5_5_eco_apply.log
	test -f $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds

# NET SPLIT (not part of the flow)
# Splits the nets whose slew comes near the limit with a buffer on the routed
# database and routes them: flow/split_choose.tcl plans, flow/split_route.tcl
# inserts and routes, into 5_4_split.odb. Its detailed route went over the
# whole block in each pass and kept spacing violations that the routed
# database did not have (runs/r24), so the ECO stage does not take it.
split: $(RESULTS)/5_4_split.odb
$(RESULTS)/5_4_split.odb: $(RESULTS)/5_route.odb $(SUMS)/split.sum
	rm -f $(RESULTS)/5_4_split_plan.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/split_choose.tcl RUN_LOG_NAME_STEM=5_4_split_choose
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/split_route.tcl RUN_LOG_NAME_STEM=5_4_split_route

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
# SIGNOFF_FLAGS=--record writes the run's main figures into runs/signoff.csv
# after a change that moves them.
SIGNOFF_FLAGS ?=
signoff: final
	@status=0; \
	signoff run signoff/afs.toml --out build/signoff/afs -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	$(MAKE) --no-print-directory targets TARGETS_DB=$(RESULTS)/6_final.odb TARGETS_SPEF=$(RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory scanshift SCAN_DB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# Clock tree at SS on a database from the tree on (the latest stage unless
# CLOCK_DB is set): insertion delay, skew, gated branches and hold buffers by
# what they feed. It fails if a section cannot be computed.
CLOCK_DB ?= $(firstword $(wildcard $(addprefix $(RESULTS)/,6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb)) $(RESULTS)/4_cts.odb)
.PHONY: clockreport
clockreport:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(basename $(notdir $(CLOCK_DB))) \
	  CLOCK_DB=$(abspath $(CLOCK_DB))

# VERIFICATION
# Reset behaviour from unknown register state on the RTL, and a shift through
# every scan chain of a placed database (the latest stage unless SCAN_DB is set).
.PHONY: fourstate scanshift
fourstate:
	tests/fourstate/run.sh

scanshift:
	tests/scanshift/run.sh $(SCAN_DB)

# Proofs on the RTL of what no bench run can show: the seam unit's closing search and
# fold, the length of the datapath reset, and two lost resets that never reach a port.
PROOF_OUT ?= build/proofs
.PHONY: proofs
proofs:
	tests/proofs/run.sh --out $(PROOF_OUT)

# TARGETS
# The targets that sign-off does not measure, on the final database or else the
# latest stage that exists
TARGETS_DB ?= $(firstword $(wildcard $(addprefix $(RESULTS)/,6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb 2_floorplan.odb)) $(RESULTS)/6_final.odb)
.PHONY: targets
targets:
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) -python flow/check_targets.py $(TARGETS_DB) $(if $(TARGETS_SPEF),--spef $(TARGETS_SPEF))

# WORST PATHS
# The worst setup path at SS and hold path at FF of a sign-off run, for the
# README (WORST_SOURCE names the run in the file's header)
WORST_SIGNOFF ?= build/signoff/afs
WORST_SOURCE ?= Final database $(RESULTS)/6_final.odb
.PHONY: worstpaths
worstpaths:
	python3 -B flow/worst_paths.py $(WORST_SIGNOFF) runs/worst_paths.txt "$(WORST_SOURCE)"

# VIEWS CHECK
# The hand-off SDC of each mode against the block's own constraints, port by
# port, and the shift models against the block's own shift timing, on a final
# database and its views. Each corner is timed in a session of its own, since
# with several corners loaded the fast corner gets the slow clock to output.
# $(1) is the corner, $(2) the mode, $(3) the side (block or handoff).
views_ports = libs='$(strip $(VIEWS_LIBS_$(1)))'; test -n "$$libs" || { echo "views-check: no Liberty for $(1)"; exit 1; }; \
	echo "views-check: port slacks, $(3) in $(2) at $(1)"; rm -f $(VIEWS_OUT)/reports/$(1)_$(2)_$(3)_ports.txt; \
	VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_SIDE=$(3) VIEWS_LIBS="$$libs" VIEWS_DB=$(VIEWS_FROM)/6_final.odb \
	VIEWS_NETLIST=$(VIEWS_FROM)/6_final.v VIEWS_SPEF=$(VIEWS_FROM)/6_final.spef VIEWS_SDC=$(VIEWS_OUT)/afs_top_$(2).sdc \
	VIEWS_REPORTS=$(VIEWS_OUT)/reports AFS_ROOT=$(VIEWS_ROOT) \
	$(if $(filter block,$(3)),$(OPENROAD),sta) -no_init -no_splash -exit -threads $(VIEWS_THREADS) $(VIEWS_ROOT)/flow/views/port_slacks.tcl \
	> $(VIEWS_OUT)/reports/$(1)_$(2)_$(3)_ports.log 2>&1 && test -s $(VIEWS_OUT)/reports/$(1)_$(2)_$(3)_ports.txt \
	|| { tail -20 $(VIEWS_OUT)/reports/$(1)_$(2)_$(3)_ports.log; echo "views-check: no port slacks for $(3) in $(2) at $(1)"; exit 1; }

# $(1) is the corner.
views_shift = libs='$(strip $(VIEWS_LIBS_$(1)))'; test -n "$$libs" || { echo "views-check: no Liberty for $(1)"; exit 1; }; \
	echo "views-check: block shift timing at $(1)"; rm -f $(VIEWS_OUT)/reports/$(1)_shift_block.txt; \
	VIEWS_CORNER=$(1) VIEWS_LIBS="$$libs" VIEWS_DB=$(VIEWS_FROM)/6_final.odb VIEWS_SPEF=$(VIEWS_FROM)/6_final.spef \
	VIEWS_REPORTS=$(VIEWS_OUT)/reports AFS_ROOT=$(VIEWS_ROOT) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) $(VIEWS_ROOT)/flow/views/shift_ports.tcl \
	> $(VIEWS_OUT)/reports/$(1)_shift_block.log 2>&1 && test -s $(VIEWS_OUT)/reports/$(1)_shift_block.txt \
	|| { tail -20 $(VIEWS_OUT)/reports/$(1)_shift_block.log; echo "views-check: no shift timing at $(1)"; exit 1; }

.PHONY: views-check
views-check:
	for file in $(VIEWS_FROM)/6_final.odb $(VIEWS_FROM)/6_final.v $(VIEWS_FROM)/6_final.spef \
	  $(VIEWS_OUT)/afs_top_func.sdc $(VIEWS_OUT)/afs_top_shift.sdc; do \
	  test -f $$file || { echo "views-check: no $$file"; exit 1; }; \
	done
	mkdir -p $(VIEWS_OUT)/reports
	@$(foreach mode,func shift,$(foreach corner,SS TT FF,$(foreach side,block handoff,$(call views_ports,$(corner),$(mode),$(side));)))
	@$(foreach corner,SS TT FF,$(call views_shift,$(corner));)
	status=0; \
	python3 -B $(VIEWS_ROOT)/flow/views/compare_ports.py $(VIEWS_OUT)/reports > $(VIEWS_OUT)/reports/ports.txt || status=1; \
	cat $(VIEWS_OUT)/reports/ports.txt; \
	python3 -B $(VIEWS_ROOT)/flow/views/shift_models.py $(VIEWS_OUT) > $(VIEWS_OUT)/reports/shift_models.txt || status=1; \
	cat $(VIEWS_OUT)/reports/shift_models.txt; exit $$status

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

# VIEWS
# The hand-off views of a final database, written outside the repository. GDS,
# netlist and SPEF are the flow's own. The kit has one set of extraction rules,
# so that one SPEF serves SS, TT and FF.
VIEWS_FROM ?= $(RESULTS)
VIEWS_ROOT ?= $(CURDIR)
VIEWS_SIGNOFF ?= build/signoff/afs
VIEWS_OUT ?= build/views
VIEWS_THREADS ?= 2

# Cell Liberty of each corner as the platform lists it for the flow's
# thresholds, with the memories and the sensor
views_list = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(VIEWS_OUT))/orfs print-$(1) | sed -n 's/^$(1): //p')
VIEWS_LIBS_SS = $(call views_list,SLOW_LIB_FILES)
VIEWS_LIBS_TT = $(call views_list,TC_NLDM_LIB_FILES) $(call views_list,MEMORY_LIBS) $(CURDIR)/views/td_sensor_tt.lib
VIEWS_LIBS_FF = $(call views_list,FAST_LIB_FILES)

# A model is written in a session of its own, since with several corners
# loaded the fast model gets the slow clock to output. The model keeps only the
# latest clock to output; the early view beside it has the earliest.
# $(1) is the corner, $(2) the mode and $(3) the stem of the model's name.
views_model = libs='$(strip $(VIEWS_LIBS_$(1)))'; test -n "$$libs" || { echo "views: no Liberty for $(1)"; exit 1; }; \
	VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_LIBS="$$libs" VIEWS_DB=$(VIEWS_FROM)/6_final.odb VIEWS_SPEF=$(VIEWS_FROM)/6_final.spef \
	VIEWS_OUT=$(VIEWS_OUT) VIEWS_REPORTS=$(VIEWS_OUT)/reports AFS_ROOT=$(VIEWS_ROOT) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) $(VIEWS_ROOT)/flow/views/timing_model.tcl \
	> $(VIEWS_OUT)/reports/$(3).log 2>&1 && test -s $(VIEWS_OUT)/afs_top_$(3).lib \
	|| { tail -20 $(VIEWS_OUT)/reports/$(3).log; echo "views: no model for $(3)"; exit 1; }; \
	python3 -B $(VIEWS_ROOT)/flow/views/early_model.py $(VIEWS_OUT)/afs_top_$(3).lib $(VIEWS_OUT)/reports/$(3)_outputs.txt \
	  $(VIEWS_OUT)/afs_top_$(3)_early.lib || { echo "views: no early view for $(3)"; exit 1; }

# Clock arrival at every register of one corner and mode, for the reference
# register of the hand-off SDC. $(1) is the corner, $(2) the mode.
views_sinks = libs='$(strip $(VIEWS_LIBS_$(1)))'; test -n "$$libs" || { echo "views: no Liberty for $(1)"; exit 1; }; \
	VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_LIBS="$$libs" VIEWS_DB=$(VIEWS_FROM)/6_final.odb VIEWS_SPEF=$(VIEWS_FROM)/6_final.spef \
	VIEWS_REPORTS=$(VIEWS_OUT)/reports AFS_ROOT=$(VIEWS_ROOT) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) $(VIEWS_ROOT)/flow/views/clock_sinks.tcl \
	> $(VIEWS_OUT)/reports/$(1)_$(2)_sinks.log 2>&1 && test -s $(VIEWS_OUT)/reports/$(1)_$(2)_sinks.txt \
	|| { tail -20 $(VIEWS_OUT)/reports/$(1)_$(2)_sinks.log; echo "views: no clock arrivals for $(1) $(2)"; exit 1; }

# The early view's method on a small block, against its flat timing
.PHONY: earlyview
earlyview:
	tests/early/run.sh

.PHONY: views
views: earlyview
	for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do \
	  test -f $(VIEWS_FROM)/$$file || { echo "views: no $(VIEWS_FROM)/$$file"; exit 1; }; \
	done
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT)/reports
	cp $(VIEWS_FROM)/6_final.gds $(VIEWS_OUT)/afs_top.gds
	cp $(VIEWS_FROM)/6_final.v $(VIEWS_OUT)/afs_top.v
	cp $(VIEWS_FROM)/6_final.spef $(VIEWS_OUT)/afs_top.spef
	@echo "views: clock arrivals at the registers"
	@$(call views_sinks,SS,func)
	@$(call views_sinks,TT,func)
	@$(call views_sinks,FF,func)
	@$(call views_sinks,SS,shift)
	@$(call views_sinks,TT,shift)
	@$(call views_sinks,FF,shift)
	for mode in func shift; do \
	  python3 -B $(VIEWS_ROOT)/flow/views/handoff_sdc.py $(VIEWS_ROOT)/constraints/afs_$$mode.sdc \
	    $(VIEWS_OUT)/reports/SS_$${mode}_sinks.txt $(VIEWS_OUT)/reports/TT_$${mode}_sinks.txt \
	    $(VIEWS_OUT)/reports/FF_$${mode}_sinks.txt $(VIEWS_OUT)/afs_top_$$mode.sdc || exit 1; \
	done
	cp views/td_sensor.lef views/td_sensor_ss.lib views/td_sensor_tt.lib views/td_sensor_ff.lib $(VIEWS_OUT)/
	$(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) -python flow/views/abstract.py \
	  $(VIEWS_FROM)/6_final.odb $(VIEWS_OUT)/afs_top.lef > $(VIEWS_OUT)/reports/abstract.txt; \
	  status=$$?; cat $(VIEWS_OUT)/reports/abstract.txt; exit $$status
	python3 flow/views/check_lef.py $(VIEWS_OUT)/afs_top.lef > $(VIEWS_OUT)/reports/check_lef.txt; \
	  status=$$?; cat $(VIEWS_OUT)/reports/check_lef.txt; exit $$status
	@echo "views: timing model at SS"; $(call views_model,SS,func,SS)
	@echo "views: timing model at TT"; $(call views_model,TT,func,TT)
	@echo "views: timing model at FF"; $(call views_model,FF,func,FF)
	@echo "views: shift model at SS"; $(call views_model,SS,shift,SS_shift)
	@echo "views: shift model at TT"; $(call views_model,TT,shift,TT_shift)
	@echo "views: shift model at FF"; $(call views_model,FF,shift,FF_shift)
	python3 -B $(VIEWS_ROOT)/flow/views/figures.py $(VIEWS_OUT) --source $(VIEWS_FROM) --signoff $(VIEWS_SIGNOFF) \
	  > $(VIEWS_OUT)/reports/figures.txt; status=$$?; cat $(VIEWS_OUT)/reports/figures.txt; exit $$status
