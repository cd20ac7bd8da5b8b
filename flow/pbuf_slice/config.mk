# pbuf_slice layout settings for OpenROAD-flow-scripts

SLICE_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
SLICE_COMMON_DIR := $(abspath $(SLICE_FLOW_DIR)/../common)
SLICE_FLOW_DIR := $(abspath $(SLICE_FLOW_DIR))
PROJECT_ROOT ?= $(abspath $(SLICE_FLOW_DIR)/../..)

export DESIGN_NAME = pbuf_slice
export DESIGN_NICKNAME = pbuf_slice
export PLATFORM = asap7

# Netlist and constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/pbuf_slice.sdc
export SLICE_SDC = $(SDC_FILE)
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)

# Libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SLICE_MACROS = fakeram7_64x256 fakeram_256x128 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Macros take 4 x 33.25 x 46.8 + 4 x 16.72 x 84 + 16.72 x 21.6 = 12,204 um2.
# The first synthesis gave 2,513 um2 of cells, 2,811 after the scan swap;
# hold buffers on the 1,690 macro inputs and timing repair bring that to
# about 3,800. At 54% that needs (12,204 + 3,800) / 0.54 = 29,640 um2, and
# the macro columns set the height: four header macros (187.2 um, 188.6
# with the gaps between them) over a 16.6 um logic strip that also carries
# the west M4 pins. That gives 145.152 x 205.2 um, whole 0.054 um sites and
# 0.27 um rows.
export DIE_AREA = 0 0 145.152 205.2
export CORE_AREA = 0 0 145.152 205.2
export PRE_FLOORPLAN_TCL = $(SLICE_COMMON_DIR)/dont_use.tcl
export FOOTPRINT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export SLICE_PAYLOAD_WEST = 89.964
export SLICE_MACRO_GAP = 0.48
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl

# Supply straps, read by both the grid and the pin placement
# The slice may drop 0.4% of VDD (2.8 mV) from its M6 pins. With M5 straps
# of 0.12 um every 10.8 um it dropped 1.95%, most of it along the M5 straps
# between M6 crossings and in the M1 rails beside the header store. M5
# straps of 0.216 um every 3.6 um gave 0.32% on the same layout and load,
# for 12 of every 75 M5 tracks (16%, against 4% before). Wider M6 straps
# gained almost nothing once M5 was dense.
export SLICE_STRAP_PITCH = 10.8
export SLICE_M5_WIDTH = 0.216
export SLICE_M5_PITCH = 3.6
export SLICE_M5_OFFSET = 1.8
export SLICE_M6_OFFSET = 5.4

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/grt_pre.tcl
# Hold buffers left surplus by the repair after global routing are taken out
export POST_GLOBAL_ROUTE_TCL = $(SLICE_COMMON_DIR)/hold_recover.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SLICE_COMMON_DIR)/scan_stitch.tcl
export SLICE_CHAIN_TCL = $(SLICE_FLOW_DIR)/chains.tcl
export PRE_RESIZE_TCL = $(SLICE_FLOW_DIR)/chain_place.tcl
export SLICE_CHAIN_LAYERS = M4-M6
export SLICE_CHAIN_BUFFER = BUFx12f_ASAP7_75t_SL
export SLICE_CHAIN_BRANCH_BUFFER = BUFx2_ASAP7_75t_R
export SLICE_CHAIN_MUX = AO22x2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(SLICE_COMMON_DIR)/place_repair.tcl
export SLICE_SCAN_CHAINS = 4

# Clock tree
export PRE_CTS_TCL = $(SLICE_COMMON_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_COMMON_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing
# Repair on the extracted route holds a margin for the sign-off extraction,
# and the hold margin of the clock tree.
export POST_DETAIL_ROUTE_TCL = $(SLICE_ROUTE_REPAIR_TCL)
export SLICE_ROUTE_SETUP_MARGIN = 5
export SLICE_ROUTE_HOLD_MARGIN = 10

# Reports
export SKIP_REPORT_METRICS = 1
