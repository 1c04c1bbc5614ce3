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

# Outline
export CORE_TARGET_UTILIZATION = 0.48
export DIE_ASPECT_RATIO = 1.4
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(HOOKS)/die_size.tcl

# Keep-out, macros and pins
export KEEPOUT_AREA_SHARE = 0.10
export KEEPOUT_WIDTH_SHARE = 0.30
export KEEPOUT_LOWEST_OPEN_LAYER = M6
export MATCHER_COLUMN_GAP = 2.0
export FRAME_SRAM_OFFSET = 0.05
export MACRO_HALO = 1.0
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
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/check_supplies.tcl

# Placement
# Ports are buffered by the scan step, once the chains reach the scan ports.
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export POST_DETAIL_PLACE_TCL = $(HOOKS)/placed.tcl

# Clock tree
# Not built yet. The SRAM clock pins are to hang on the register tree, and scan_en is to get a buffer tree of its own.
