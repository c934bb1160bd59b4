FLOW_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = ibw_port
export DESIGN_NICKNAME = ibw_port
export PLATFORM = asap7

# libraries, slow corner first
export ASAP7_USE_VT ?= RVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_VIEWS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_VIEWS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
FLOORPLAN_SETTINGS ?= $(FLOW_SETTINGS)/ibw_port/floorplan.mk
include $(FLOORPLAN_SETTINGS)
export PRE_FLOORPLAN_TCL = $(FLOW_SETTINGS)/scripts/port_floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)/scripts/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SETTINGS)/scripts/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(FLOW_SETTINGS)/scripts/pdn.tcl
export STRAP_PITCH = 1.8
export STRAP_OFFSET = 0.9

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/scripts/port_global_place.tcl
export SCAN_CHAINS = 4

# spare cells for metal-only changes, placed and fixed after global
# placement (flow/scripts/spares.tcl): groups within SPARE_RADIUS um of
# every row, which leaves room under the 30 um that the check allows for
# legalization and later repair cells, each with the base and as much of
# the fill as keeps them at SPARE_SHARE of the cell area
export SPARE_RADIUS = 24
export SPARE_SHARE = 0.016
export SPARE_BASE = INVx2 BUFx2 NAND2x1 NOR2x1 AOI22x1 SDFHx1 TIELOx1
export SPARE_FILL = INVx4 BUFx4 NAND2x1 NOR2x1 OAI22x1 AOI21x1 OAI21x1 INVx2 BUFx2 SDFHx1

# routing, M5 and below
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# clock tree of SLVT buffers, to keep the insertion delay inside the top's
# budget. the make include bars every other SLVT cell
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# no skew on purpose, so that the flops of both levels stay within the skew
# limit across the gated and free branches. the leaf buffers took two thirds
# of the tree's power, and clusters of up to 30 um in place of 20 cut the
# tree from 542 to 398 buffers and its power by 0.28 mW, while the tree
# builder's own slew aim kept the clock slew at 27 ps at TT. With the spare
# flops the clusters of 30 um routed the spine edge's output registers
# through a detour, 42.1 ps after the port registers' mean at FF against a
# limit of 40 ps; clusters of 40 um left 12.4 ps. these arguments replace
# the flow's own
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 0 \
  -sink_clustering_max_diameter 40
export PRE_CTS_TCL = $(FLOW_SETTINGS)/scripts/port_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SETTINGS)/scripts/port_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PORT_CONSTRAINTS = $(abspath $(FLOW_SETTINGS)/../constraints/ibw_port.sdc)

# repair margins in ps. the hold margin is what shift and register paths
# lost from global to detailed routing; the ports and memories get larger
# targets from port_hold_margins.tcl
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 8

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/scripts/port_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/scripts/port_grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SETTINGS)/scripts/route_post.tcl

# finishing and views
export POST_FINAL_REPORT_TCL = $(FLOW_SETTINGS)/scripts/port_final_report.tcl
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
