# OpenROAD-flow-scripts settings for che on ASAP7
CHE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export CHE_FLOW := $(CHE_ROOT)/flow

export DESIGN_NAME = che
export DESIGN_NICKNAME = che
export PLATFORM = asap7

# Sources come from design.json unless VERILOG_FILES is given on make's command line. They are
# read once, into simple variables: as recursive ones, every export ran python again, which made
# each call of the stock flow's make take about 18 s.
CHE_DESIGN = python3 -c 'import json; d = json.load(open("$(CHE_ROOT)/design.json")); print(" ".join("$(CHE_ROOT)/" + f for f in d["$(1)"] or []))'
ifneq ($(wildcard $(CHE_ROOT)/design.json),)
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(shell $(call CHE_DESIGN,files))
endif
ifeq ($(origin VERILOG_INCLUDE_DIRS),undefined)
export VERILOG_INCLUDE_DIRS := $(shell $(call CHE_DESIGN,inc))
endif
else ifeq ($(VERILOG_FILES),)
$(error che: design.json is missing and VERILOG_FILES is not given)
endif

# Constraints: the operating clocks, with scan enable and test mode free
export SDC_FILE = $(CHE_ROOT)/constraints/che_flow.sdc
export CHE_CONSTRAINTS = $(CHE_ROOT)/constraints
export ABC_CLOCK_PERIOD_IN_PS = 1017.25

# SRAM macros, black boxes with the kit's LEF and Liberty
CHE_MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(CHE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(CHE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Corners: synthesis maps at the slow corner, and the rest of the flow repairs at slow and fast.
# The first threshold gives the flops and clock buffers.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT SLVT

# Synthesis, flat, with Booth multipliers and carry-save adder trees in place of the stock
# adders, ABC's own pass left out, and clock gates for enabled register banks of at least
# CHE_CLOCK_GATE_MIN_FLOPS
export SYNTH_SCRIPT = $(CHE_FLOW)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc -booth -arith_tree
export ABC_AREA = 0
export ADDER_MAP_FILE =
export CHE_CLOCK_GATE = ICGx1_ASAP7_75t_L
export CHE_CLOCK_GATE_MIN_FLOPS = 4

# Floorplan: outline from the synthesized area, scan flops, SRAMs, taps and the power grid.
# The outline is fixed at RTL freeze (7e2d535), where 46% utilization of the synthesized netlist
# gave it; a later RTL change moves the synthesized area but not the outline.
export DIE_AREA = 0 0 261.900 166.320
export CORE_AREA = 2.160 2.160 259.740 164.160
export CHE_UTILIZATION = 46
export CHE_ASPECT = 1.6
export CHE_CORE_MARGIN = 2.16
export CHE_MACRO_HALO = 2.16
export PRE_FLOORPLAN_TCL = $(CHE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(CHE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CHE_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = $(CHE_MACRO_HALO) $(CHE_MACRO_HALO)
export MACRO_ROWS_HALO_X = $(CHE_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(CHE_MACRO_HALO)
export PDN_TCL = $(CHE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 20
# ABC's buffers go at the floorplan; placement buffers by wire length instead.
export REMOVE_ABC_BUFFERS = 1

# Placement: pins by side, then chains stitched by location after global placement. The 145
# estimate pins share the 8 um of east edge below the taps on M4 and M6.
export PRE_IO_PLACEMENT_TCL = $(CHE_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(CHE_FLOW)/scan_stitch.tcl
export CHE_SCAN_BUFFER = BUFx2_ASAP7_75t_L
export CHE_SYNC_PATTERN = *sync_stage*
export PLACE_DENSITY = 0.55
# Slew and capacitance are repaired with margin under Liberty's limits, here and on the
# global-route parasitics: the extracted wires of the routed design came out slower, and 311
# pins were over the 320 ps slew limit at sign-off with no margin.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(CHE_FLOW)/place_connect.tcl

# Clock tree, routing and the final stages
include $(CHE_FLOW)/config_route.mk
