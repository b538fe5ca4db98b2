# Synthesis, floorplan and placement of che on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
CHE_WORK ?= $(CURDIR)/build/flow
CHE_NUM_CORES ?= 8
CHE_RESULTS = $(CHE_WORK)/results/asap7/che/base
PLACED_ODB = $(CHE_RESULTS)/3_place.odb
CHE_REPORTS = $(CHE_WORK)/reports
CHE_FLOORPLAN_SETTINGS ?= flow/floorplan.toml flow/config.mk

# DONT_USE_CELLS has to come from the command line, since the platform's config.mk overwrites it.
# DFFHQx4 is the one flop with Q, and it has no scan twin.
CHE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The stock flow's targets are not safe to run side by side, so its make is serial whatever -j
# the caller gives.
CHE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CHE_WORK) \
	NUM_CORES=$(CHE_NUM_CORES) DONT_USE_CELLS='$(CHE_DONT_USE)'

# Stages run again when the content of their inputs changes, not their dates: each stage's
# stamp holds its inputs' checksums and is rewritten only when they differ, so that a fresh
# checkout over an old build folder redoes nothing that is still current.
CHE_STAMPS = $(CHE_WORK)/stamps
define che_stamp
	@mkdir -p $(@D)
	@sha1sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else $(2) mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef
CHE_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLACE_INPUTS = design.json $(CHE_SOURCES) flow/config.mk flow/flow.mk flow/floorplan.toml \
	flow/synth.tcl flow/sdffe_map.v flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl \
	flow/pdn.tcl flow/pins.tcl flow/scan_stitch.tcl flow/place_connect.tcl flow/checks.tcl \
	flow/util.tcl constraints/che_flow.sdc constraints/che_timing.tcl

.PHONY: synth floorplan placed place place-checks place-reports FORCE
FORCE:

# A change in placement's inputs empties the build folder, since the stock flow's own targets
# follow dates; synthesis refreshes the stamp before it starts.
$(CHE_STAMPS)/place.sha: FORCE
	$(call che_stamp,$(PLACE_INPUTS),rm -rf $(CHE_WORK)/results $(CHE_WORK)/logs $(CHE_WORK)/reports $(CHE_WORK)/objects;)

synth:
	$(MAKE) --no-print-directory $(CHE_STAMPS)/place.sha
	$(CHE_ORFS) synth

floorplan: synth
	$(CHE_ORFS) floorplan
	$(CHE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=2_5_checks CHE_STAGE=floorplan

# The checks, reports and picture of the placed design only read it, so they may run side by side.
placed: floorplan
	$(CHE_ORFS) place

place-checks: placed
	$(CHE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_7_checks CHE_STAGE=place

place-reports: placed
	$(CHE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reports.tcl RUN_LOG_NAME_STEM=3_8_reports CHE_REPORTS=$(CHE_REPORTS)
	CHE_DB=$(PLACED_ODB) CHE_IMAGE=$(CHE_REPORTS)/place.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash -exit $(CURDIR)/flow/image.tcl
	python3 scripts/check_floorplan.py --odb $(PLACED_ODB) $(addprefix --settings ,$(CHE_FLOORPLAN_SETTINGS)) \
		--report $(CHE_REPORTS)/check_floorplan.txt

place: place-checks place-reports


include flow/route.mk
