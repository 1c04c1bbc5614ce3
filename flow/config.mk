# allier_ecm layout settings

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
include $(PROJECT_ROOT)/tools/tools.mk

export DESIGN_NAME = allier_ecm
export DESIGN_NICKNAME = allier_ecm
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform7/asap7
export OPENROAD_EXE = $(LAYOUT_EXE)
export NUM_CORES = $(THREADS)
HOOKS = $(PROJECT_ROOT)/flow/hooks

# Netlist and constraints
# Synthesis runs ahead of the flow, and flow.mk copies its netlist and the SDC into the results folder.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/allier_ecm.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/allier_ecm_func.sdc
export POST_SYNTH_TCL = $(HOOKS)/check_constraints.tcl

# Libraries
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Corners
# From the clock tree on, setup and hold are timed at the slow and the fast corner (flow.mk sets CORNERS for
# those stages). Earlier stages read the slow corner alone, because the constraint check stops on a non-unate
# XOR arc that only the fast RVT library has. The macros have a typical view only, which both corners read.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline
export CORE_TARGET_UTILIZATION = 0.48
export DIE_ASPECT_RATIO = 1.4
# The core's edge must lie on whole rows (270 nm) and whole M4 tracks (48 nm) from the die's origin, so that
# the frame SRAM, which stands on that edge, has its pins on tracks. 2.16 um is the least margin that does both.
export CORE_MARGIN = 2.16
# The outline was fixed at RTL freeze from the 48% target and stays, whatever later netlists need
export FROZEN_DIE_SIZE = 221.184 158.220
# The current netlist's share of the frozen core beside the keep-out at the floorplan. The floorplan check
# holds the placed and final layouts to it, and the floorplan stops when a netlist moves it by over a point.
export FROZEN_UTILIZATION = 0.505
export PRE_FLOORPLAN_TCL = $(HOOKS)/die_size.tcl

# Keep-out, macros and pins
export KEEPOUT_AREA_SHARE = 0.10
export KEEPOUT_WIDTH_SHARE = 0.30
export KEEPOUT_LOWEST_OPEN_LAYER = M6
export MATCHER_COLUMN_GAP = 2.0
export FRAME_SRAM_OFFSET = 0.05
export MACRO_HALO = 1.0
export MACRO_PIN_LAYER = M4
export LINK_PIN_LAYER = M6
export SOUTH_PIN_LAYER = M5
export FOOTPRINT_TCL = $(HOOKS)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(HOOKS)/check_macros.tcl

# Scan
export SCAN_CHAINS = 8
export SCAN_BAND_HEIGHT = 5.4
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/scan_stitch.tcl

# Rows and tap cells
export TAP_DISTANCE = 25
export ROW_MIN_WIDTH = 14
export TAPCELL_TCL = $(HOOKS)/tapcell.tcl

# Power grid
export PDN_COUNTED_LAYERS = M6 M7
export PDN_TRACK_SHARE_LIMIT = 0.20
# M6 over the matcher SRAM blocks carries the crossbar and link signals across them, so no net's straps
# there may come closer than 5.04 um
export PDN_BLOCK_M6_PITCH_MIN = 5.04
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/check_supplies.tcl

# Placement
# Ports are buffered by the scan step, once the chains reach the scan ports.
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export POST_DETAIL_PLACE_TCL = $(HOOKS)/placed.tcl

# Clock tree
# The hook reads the SDC again once the tree is built, because port budgets follow the tree, and only then
# repairs timing.
export CONSTRAINTS_SDC = $(SDC_FILE)
export SRAM_CLOCK_PINS = 17
export SRAM_CLOCK_GATE = ICGx4_ASAP7_75t_R
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_R
export CLOCK_WIRE_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL = $(HOOKS)/cts_setup.tcl
export POST_CTS_TCL = $(HOOKS)/cts_repair.tcl

# Global route
# Every layer keeps a quarter of its tracks back for detailed routing. No layer stands out in the congestion
# report (M6 is the fullest at a third of its capacity), so none gets a value of its own.
export GRT_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/grt_check.tcl

# Detailed route
# The platform's fillers, decap cells among them, go in ahead of the router, because decap cells placed after
# routing can break spacing to the wires beside them. The stock fill step after routing then finds no room.
export PRE_DETAIL_ROUTE_TCL = $(HOOKS)/route_fill.tcl
export POST_DETAIL_ROUTE_TCL = $(HOOKS)/route_check.tcl

# ECO
# The ECO repairs the routed design when an end misses these margins after extraction, or a limit is broken.
# Hold keeps 8 ps at FF, because chip integration needs 6 ps on every endpoint inside the block (the chip's
# flat timing reads a few ps worse), and the flow's extraction and sign-off's differ by about 2 ps.
# Both can be raised from the environment to try the repair.
export ECO_SETUP_MARGIN ?= 0
export ECO_HOLD_MARGIN ?= 8

# Finish
# The fakeram and fakeregfile views have no layout, so the GDS merge is told to expect none.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(HOOKS)/final_drc.tcl
export POST_FINAL_REPORT_TCL = $(HOOKS)/final_timing.tcl

# Compact derivative: its own outline, macro places and placement density, in flow/compact.mk
ifeq ($(FLOW_VARIANT),compact)
include $(PROJECT_ROOT)/flow/compact.mk
endif
