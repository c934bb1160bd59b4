FLOW_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = ibw_top
export DESIGN_NICKNAME = ibw_top
export PLATFORM = asap7

# libraries, slow corner first; the partition's views come from the make
# include, so that the placed abstract and the routed views can be swapped
export ASAP7_USE_VT ?= RVT
export CORNER = WC
export CORNERS = slow fast
IBW_PORT_VIEWS ?= $(FLOW_SETTINGS)/../build/ibw_port/views
export ADDITIONAL_LEFS = $(IBW_PORT_VIEWS)/ibw_port.lef
export ADDITIONAL_LIBS = $(IBW_PORT_VIEWS)/ibw_port_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(IBW_PORT_VIEWS)/ibw_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(IBW_PORT_VIEWS)/ibw_port_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(IBW_PORT_VIEWS)/ibw_port_typical.lib

# floorplan
FLOORPLAN_SETTINGS ?= $(FLOW_SETTINGS)/ibw_top/floorplan.mk
include $(FLOORPLAN_SETTINGS)
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)/scripts/top_macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SETTINGS)/scripts/top_pins.tcl

# rows in the spine strip and in the south and north margins, where the port
# buffers stand at their pins; the row halo beside a partition is wider than
# half a channel, so no row is left between partitions
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(FLOW_SETTINGS)/scripts/top_pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/scripts/top_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_SETTINGS)/scripts/top_resize.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 32

# spare cells for metal-only changes, as in the partition, in the spine
# strip alone: the margin rows hold the port buffers only
export SPARE_BAND = $(SPINE_STRIP)
export SPARE_RADIUS = 24
export SPARE_SHARE = 0.016
export SPARE_BASE = INVx2 BUFx2 NAND2x1 NOR2x1 AOI22x1 SDFHx1 TIELOx1
export SPARE_FILL = INVx4 BUFx4 NAND2x1 NOR2x1 OAI22x1 AOI21x1 OAI21x1 INVx2 BUFx2 SDFHx1

# clock tree, an H-tree on M6 and M7 with the tool's trees under the spine
# taps. the repairs may not use SLVT, but the H-tree's buffers are SLVT, and
# so are most buffers of the gated trees, which top_cts_pre.tcl builds with
# no buffer list before the stage bars SLVT
export HTREE_BUFFER = BUFx12f_ASAP7_75t_SL
export HTREE_TRUNK_SEGMENT = 160
export HTREE_LINE_OFFSET = 2.16
export HTREE_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export HTREE_SPINE_DELAY_STAGES = 1

# the tool builds only the spine's trees under the two taps and the apb
# clock's tree; given no list, it would buffer the H-tree again
export CTS_ARGS = -clk_nets {spine_clock_west spine_clock_east pclk}
export PRE_CTS_TCL = $(FLOW_SETTINGS)/scripts/top_cts_pre.tcl

# port budgets follow the built tree, so repair waits until the constraints
# are read again with the tree in place
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SETTINGS)/scripts/top_cts_post.tcl
export TOP_CONSTRAINTS ?= $(abspath $(FLOW_SETTINGS)/../constraints/ibw_top.sdc)

# repair margins in ps. The setup repair on global routes took the verdict
# inputs' hold buffers out again (hold -1.3 ps at FF in sign-off), so no
# repair removes buffers
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SKIP_BUFFER_REMOVAL = 1

# a buffer on each drain_ready input after the repair on global routes
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/scripts/top_grt_post.tcl
export DRAIN_READY_DELAY_CELL = BUFx2_ASAP7_75t_R

# routing, M7 and below
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# finishing; the partition's own GDS is merged in, and the register files
# inside it have no layout
export POST_FINAL_REPORT_TCL = $(FLOW_SETTINGS)/scripts/top_final_report.tcl
IBW_PORT_GDS ?= $(FLOW_SETTINGS)/../build/ibw_port/flow/results/asap7/ibw_port/base/6_final.gds
export ADDITIONAL_GDS = $(IBW_PORT_GDS)
export GDS_ALLOW_EMPTY = fake.*
