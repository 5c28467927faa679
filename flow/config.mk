export PLATFORM          = asap7
export DESIGN_NAME       = furling_lwc
export DESIGN_NICKNAME   = furling_lwc

PROJECT_DIR             := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR                 = $(PROJECT_DIR)/flow

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/furling_lwc.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/furling_lwc_full.sdc
export ASAP7_USE_VT        ?= RVT LVT SLVT
export CORNER               = WC

# deskew SRAM
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY   = fake.*

# corners
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# A 2:1 die whose core, 1.08 um inside it, holds the synthesized cells and macros at 57%.
# Release 1.5's outline is derived from its synthesis by make outline; releases 1.1 to 1.4 keep
# release 1.0's, which make passes to their builds. The bands inside are sized at 57%.
export FLOW_DIE_AREA     ?= 0 0 219.240 109.620
export FLOW_CORE_AREA    ?= 1.080 1.080 218.160 108.540
export CORE_UTILIZATION  = 57
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

# routing layers
# Signals start on M2, as in the stock platform, because M1 holds the cells' pins and
# rails and signal wires there break its spacing rules. Clocks start on M4.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/tie_share.tcl

# stage metrics are left out, since the flow writes its own reports
export SKIP_REPORT_METRICS   = 1

# later stages
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/final.mk
