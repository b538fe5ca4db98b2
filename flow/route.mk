# Clock tree, routing, GDS and hand-off views of che

include flow/config_drt.mk
include flow/config_repair.mk
include flow/config_vt.mk
include flow/config_fix.mk

CTS_ODB = $(CHE_RESULTS)/4_cts.odb
GRT_ODB = $(CHE_RESULTS)/5_1_grt.odb
DRT_ODB = $(CHE_RESULTS)/5_2_route_drt.odb
SECOND_ODB = $(CHE_RESULTS)/5_2_route_second.odb
VT_ODB = $(CHE_RESULTS)/5_2_route_vt.odb
REPAIRED_ODB = $(CHE_RESULTS)/5_2_route_repaired.odb
FIX_ODB = $(CHE_RESULTS)/5_2_route_fix.odb
FIXED_ODB = $(CHE_RESULTS)/5_2_route_fixed.odb
ROUTED_ODB = $(CHE_RESULTS)/5_route.odb
FINAL_ODB = $(CHE_RESULTS)/6_final.odb
FINAL_GDS = $(CHE_RESULTS)/6_final.gds
CHE_VIEWS ?= $(CURDIR)/build/views
CHE_VIEW_FILES = $(addprefix $(CHE_VIEWS)/che,.gds .lef .v _pg.v .spef _func.sdc _shift.sdc _slow.lib _fast.lib)

# Once port delays refer to the built tree, the stock metrics never finish their
# report_checks -from [all_inputs], because scan_en reaches the clock gates ahead of the
# reference pin. Each stage writes its own summary instead.
CHE_ORFS_LATE = $(CHE_ORFS) SKIP_REPORT_METRICS=1

.PHONY: cts grt route route-eco final views views-check views-check-selftest bumps

cts: $(CTS_ODB)

grt: $(GRT_ODB)

route: $(ROUTED_ODB)

final: $(FINAL_ODB) $(FINAL_GDS)

views: $(CHE_VIEW_FILES)

# Placement runs again when its inputs change (flow.mk). Every later stage runs again when its
# input database or the content of the files that it reads changes.
$(PLACED_ODB): $(CHE_STAMPS)/place.sha
	$(MAKE) place

$(CHE_STAMPS)/cts.sha: FORCE
	$(call che_stamp,flow/config_route.mk flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_place.tcl flow/scan_hold.tcl \
		flow/scan_restitch.tcl flow/shift_hold.tcl flow/clock_chains.tcl constraints/che_shift.sdc flow/route_summary.tcl)
$(CHE_STAMPS)/grt.sha: FORCE
	$(call che_stamp,flow/config_route.mk flow/route_layers.tcl flow/route_repair.tcl flow/scan_hold.tcl \
		flow/shift_hold.tcl constraints/che_shift.sdc flow/route_summary.tcl)
$(CHE_STAMPS)/route.sha: FORCE
	$(call che_stamp,flow/config_route.mk flow/config_drt.mk)
$(CHE_STAMPS)/route_repair.sha: FORCE
	$(call che_stamp,flow/config_repair.mk flow/route_repair_post.tcl flow/route_edits.tcl flow/route_drt.tcl flow/clock_split.tcl flow/route_summary.tcl \
		constraints/che_shift.sdc)
$(CHE_STAMPS)/route_vt.sha: FORCE
	$(call che_stamp,flow/config_vt.mk flow/route_extract.tcl flow/route_vt_eco.tcl flow/route_vt_check.tcl flow/vt_eco.tcl \
		flow/route_summary.tcl constraints/che_func.sdc constraints/che_shift.sdc)
$(CHE_STAMPS)/route_fix.sha: FORCE
	$(call che_stamp,flow/config_fix.mk flow/route_fix.tcl flow/route_edits.tcl flow/route_fix_edits.tcl \
		flow/clock_split.tcl flow/route_drt.tcl flow/route_layers.tcl flow/route_summary.tcl \
		constraints/che_func.sdc constraints/che_shift.sdc)
$(CHE_STAMPS)/final.sha: FORCE
	$(call che_stamp,flow/config_route.mk flow/final_layers.tcl flow/final_timing.tcl)

$(CTS_ODB): $(PLACED_ODB) $(CHE_STAMPS)/cts.sha
	$(CHE_ORFS_LATE) do-cts

$(GRT_ODB): $(CTS_ODB) $(CHE_STAMPS)/grt.sha
	$(CHE_ORFS_LATE) do-5_1_grt

# The router's own result is kept apart, so that the repair on its extracted parasitics can run
# again alone.
$(DRT_ODB): $(GRT_ODB) $(CHE_STAMPS)/route.sha
	$(CHE_ORFS_LATE) NUM_CORES=$(CHE_DRT_THREADS) do-5_2_route
	cp $(CHE_RESULTS)/5_2_route.odb $@

# Each repair and the route after it are targets of their own, so that a stopped route starts
# again from the repaired database.
$(REPAIRED_ODB): $(DRT_ODB) $(CHE_STAMPS)/route_repair.sha
	$(CHE_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/route_repair_post.tcl RUN_LOG_NAME_STEM=5_2_route_repair

$(SECOND_ODB): $(REPAIRED_ODB)
	$(CHE_ORFS_LATE) NUM_CORES=$(CHE_DRT_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/route_drt.tcl \
		RUN_LOG_NAME_STEM=5_2_route_repair_drt CHE_DRT_INPUT=5_2_route_repaired CHE_DRT_OUTPUT=5_2_route_second

# Extraction of the route $(1), threshold-voltage swaps on its parasitics into $(2) with every
# wire kept, and the figures after them; $(3) names the logs
define che_vt_stage
	$(CHE_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=$(3)_extract CHE_EXTRACT=$(1)
	$(CHE_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/route_vt_eco.tcl RUN_LOG_NAME_STEM=$(3)_eco \
		CHE_VT_INPUT=$(1) CHE_VT_OUTPUT=$(2)
	$(CHE_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/route_vt_check.tcl RUN_LOG_NAME_STEM=$(3)_check \
		CHE_CHECK=$(2) CHE_CHECK_SPEF=$(1)
endef

# Threshold-voltage swaps on the second route
$(VT_ODB): $(SECOND_ODB) $(CHE_STAMPS)/route_vt.sha
	$(call che_vt_stage,5_2_route_second,5_2_route_vt,5_2_route_vt)

ifneq ($(CHE_ROUTE_FIX),)
# Last repair of clock and data slew, setup and hold, and a detailed route from the guides, which
# only the changed nets' differ from the second route's
$(FIX_ODB): $(VT_ODB) $(CHE_STAMPS)/route_fix.sha
	$(CHE_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl RUN_LOG_NAME_STEM=5_2_route_fix

$(FIXED_ODB): $(FIX_ODB)
	$(CHE_ORFS_LATE) NUM_CORES=$(CHE_DRT_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/route_drt.tcl \
		RUN_LOG_NAME_STEM=5_2_route_fix_drt CHE_DRT_INPUT=5_2_route_fix CHE_DRT_OUTPUT=5_2_route_fixed

# Threshold-voltage swaps again on the repaired route, then fill
$(ROUTED_ODB): $(FIXED_ODB) $(CHE_STAMPS)/route_vt.sha
	$(call che_vt_stage,5_2_route_fixed,5_2_route,5_2_route_fixed_vt)
	$(CHE_ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc
else
# The swapped second route, filled
$(ROUTED_ODB): $(VT_ODB)
	cp $(VT_ODB) $(CHE_RESULTS)/5_2_route.odb
	$(CHE_ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc
endif

$(FINAL_ODB): $(ROUTED_ODB) $(CHE_STAMPS)/final.sha
	$(CHE_ORFS_LATE) do-finish

$(FINAL_GDS): $(FINAL_ODB)
	$(CHE_ORFS_LATE) do-gds

# The route repair of flow/route_eco.tcl on an existing route, then the stages after it. A full
# run makes the repair within the route stage; this serves a route made before the repair was.
route-eco:
	$(CHE_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/route_eco_stage.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	$(CHE_ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Feed points of the package bumps for the IR-drop check, from the final database's straps.
# The committed signoff/che_bumps.toml is this file; a change in the grid shows in its diff.
bumps: $(FINAL_ODB)
	CHE_DB=$(FINAL_ODB) CHE_BUMPS_OUT=signoff/che_bumps.toml openroad -no_splash -exit scripts/bump_sources.tcl

# Views
CHE_VIEW_RUN = $(CHE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl CHE_VIEW_FILE=$@

$(CHE_VIEWS)/che.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(CHE_VIEWS)/che.v $(CHE_VIEWS)/che.spef: $(CHE_VIEWS)/che.%: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $(CHE_RESULTS)/6_final.$* $@

# Netlist with the supply pins of every cell, for power-aware simulation and LVS at the top
$(CHE_VIEWS)/che_pg.v: $(FINAL_GDS)
	$(CHE_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_netlist_pg CHE_VIEW=netlist_pg
	test -s $@

$(CHE_VIEWS)/che.lef: $(FINAL_GDS)
	$(CHE_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_abstract CHE_VIEW=abstract
	test -s $@

$(CHE_VIEWS)/che_func.sdc $(CHE_VIEWS)/che_shift.sdc: $(CHE_VIEWS)/che_%.sdc: $(FINAL_GDS)
	$(CHE_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_$* CHE_VIEW=sdc CHE_MODE=$*
	test -s $@

# Liberty, from the functional constraints, with one corner loaded in each session
$(CHE_VIEWS)/che_slow.lib $(CHE_VIEWS)/che_fast.lib: $(CHE_VIEWS)/che_%.lib: $(CHE_VIEWS)/che_func.sdc
	$(CHE_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_$* CHE_VIEW=liberty CORNERS=$* CHE_VIEW_SDC=$<
	test -s $@

# The views read back as chip integration reads them: LEF against GDS, the netlist with its
# parasitics and each mode's constraints in OpenSTA at the slow corner, the Liberty models and
# the power report
VIEWS_CHECK = $(CHE_VIEWS)/check
views_check = python3 scripts/views_check.py --libs $(call check_libs,SS) --threads $(CHECK_THREADS)

views-check: $(CHE_VIEW_FILES)
	$(views_check) --views $(CHE_VIEWS) --report $(VIEWS_CHECK)/views_check.txt

# The check on views with one LEF pin renamed, a constraint on a port that doesn't exist and the
# slow model in the fast one's place (as a session with both corners loaded would write it), where
# it must fail
VIEWS_BROKEN = $(VIEWS_CHECK)/broken
views-check-selftest: $(CHE_VIEW_FILES)
	rm -rf $(VIEWS_BROKEN) && mkdir -p $(VIEWS_BROKEN)
	ln -s $(CHE_VIEWS)/che.gds $(CHE_VIEWS)/che.v $(CHE_VIEWS)/che_pg.v $(CHE_VIEWS)/che.spef $(CHE_VIEWS)/che_shift.sdc \
		$(CHE_VIEWS)/che_slow.lib $(CHE_VIEWS)/power $(VIEWS_BROKEN)
	ln -s $(CHE_VIEWS)/che_slow.lib $(VIEWS_BROKEN)/che_fast.lib
	sed 's/\<est_valid\>/est_valid_renamed/' $(CHE_VIEWS)/che.lef > $(VIEWS_BROKEN)/che.lef
	sed 's/{pilot_valid}/{pilot_valid_missing}/' $(CHE_VIEWS)/che_func.sdc > $(VIEWS_BROKEN)/che_func.sdc
	! grep -q est_valid_renamed $(CHE_VIEWS)/che.lef && grep -q est_valid_renamed $(VIEWS_BROKEN)/che.lef
	grep -q pilot_valid_missing $(VIEWS_BROKEN)/che_func.sdc
	if $(views_check) --views $(VIEWS_BROKEN) --work $(VIEWS_BROKEN) --report $(VIEWS_BROKEN)/views_check.txt \
		> $(VIEWS_BROKEN)/views_check.log 2>&1; then echo "views_check: passed broken views"; exit 1; fi
	grep -q 'est_valid_renamed' $(VIEWS_BROKEN)/views_check.txt
	grep -q "pilot_valid_missing' not found" $(VIEWS_BROKEN)/views_check.txt
	grep -q 'fast clock-to-output below slow on 0 of' $(VIEWS_BROKEN)/views_check.txt
	grep '^FAIL views_check' $(VIEWS_BROKEN)/views_check.txt
