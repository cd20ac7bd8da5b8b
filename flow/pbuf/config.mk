# Top pbuf on ASAP7: the flow's settings, by stage

export DESIGN_NAME = pbuf
export DESIGN_NICKNAME = pbuf
export PLATFORM = asap7

PBUF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PBUF_FLOW := $(PBUF_ROOT)/flow/pbuf
export TOP_FLOW_DIR = $(PBUF_FLOW)

# Libraries and the hardened slice
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
SLICE_LEF ?= $(PBUF_ROOT)/build/pbuf_slice/abstract/pbuf_slice.lef
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB)
export ADDITIONAL_GDS = $(SLICE_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)

# Constraints
export SDC_FILE = $(PBUF_ROOT)/constraints/pbuf.sdc
export TOP_SDC = $(SDC_FILE)

# Floorplan: 732 x 440 um, slices between a west and an east column of 60 um
export DIE_AREA = 0 0 732 440
export CORE_AREA = 1.08 1.08 730.92 438.92
export WEST_COLUMN_UM = 60.0
export SLICE_CHANNEL_UM = 10.4
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(PBUF_FLOW)/floorplan_post.tcl
export TAPCELL_TCL = $(PBUF_FLOW)/tapcell.tcl
export PDN_TCL = $(PBUF_FLOW)/pdn.tcl

# Routing layers: M7 is the only top layer over a slice, M8 and M9 carry supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PBUF_FLOW)/grt_pre.tcl
# Hold buffers left surplus by the repair after global routing are taken out
export POST_GLOBAL_ROUTE_TCL = $(abspath $(PBUF_FLOW)/../common)/hold_recover.tcl

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(PBUF_FLOW)/pins.tcl
export POST_IO_PLACEMENT_TCL = $(PBUF_FLOW)/clock_plan.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PBUF_FLOW)/reset_place.tcl
export PRE_GLOBAL_PLACE_TCL = $(PBUF_FLOW)/place_pre.tcl
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PBUF_FLOW)/scan_stitch.tcl

# A cluster input has about 30 ps between its pin budget and the slice's setup, and a
# BUFx2 port buffer takes 48 of them, so the port buffers start at x4.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4f_ASAP7_75t_SL

# Clock tree: trunk and H-tree by hand, the columns' trees by the tree builder
export PRE_CTS_TCL = $(PBUF_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(PBUF_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
export TOP_COLUMN_BANDS = 4
# Clock gates are copied by location ahead of the tree, each copy driving at most this many registers
export TOP_GATE_SINKS = 128
# The slice's view gives 254 to 323 ps of insertion at SS. The balance takes
# 320 ps, about the slices' mean register arrival there, because at 280 ps the
# return chain into u_egress missed setup by 50 ps.
export TOP_CLOCK_SLICE_INSERTION ?= 320
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing: slew on the constant test trees before detailed routing, repair on the extracted route
export PRE_DETAIL_ROUTE_TCL = $(PBUF_FLOW)/drt_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_ROUTE_REPAIR_TCL)
export TOP_ROUTE_SETUP_MARGIN = 5
export TOP_ROUTE_HOLD_MARGIN = 10

# Final report: M8 and M9 carry no resistance in the platform
export PRE_FINAL_REPORT_TCL = $(PBUF_FLOW)/final_pre.tcl
# Threshold-voltage ECO before the final report (eco_vt.tcl), in ps
export TOP_ECO_SETUP_MARGIN = 14
export TOP_ECO_HOLD_FLOOR = 8

export SKIP_REPORT_METRICS = 1
