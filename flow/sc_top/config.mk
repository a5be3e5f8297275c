# sc_top in outline A or B (OUTLINE=a|b)

export DESIGN_NAME = sc_top
export DESIGN_NICKNAME = sc_top
export PLATFORM = asap7

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(REPO)/flow
OUTLINE ?= a
LEVEL_DIR ?= $(REPO)/build/top_$(OUTLINE)
CLUSTER_DIR ?= $(REPO)/build/cluster

export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth.v
export SDC_FILE = $(REPO)/constraints/sc_top.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries and corners
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(CLUSTER_DIR)/sc_cluster.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(CLUSTER_DIR)/sc_cluster_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(CLUSTER_DIR)/sc_cluster_fast.lib
# The floorplan step's own timing repair sets no dont-use cells
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export ADDITIONAL_GDS = $(CLUSTER_DIR)/orfs/results/asap7/sc_cluster/base/6_final.gds

# Outline
# The height holds the cluster column: 2.112 um below the south cluster, four
# clusters of 105.6 um with 11.904 um channels between them, and 2.112 um
# above.
# B is the band and the column with a 2.16 um east margin. A is B's width
# / 0.92, and the extra east strip holds only the grid, decap and the ring
# wires.
export CLUSTER_WIDTH = 178.956
export CLUSTER_HEIGHT = 105.6
export CLUSTER_CHANNEL = 11.904
export OUTLINE_HEIGHT = 462.336
export BAND_WIDTH = 47.088
export CLUSTER_EAST_MARGIN = 2.16
OUTLINE_WIDTH_B := $(shell echo "$(BAND_WIDTH) + $(CLUSTER_WIDTH) + $(CLUSTER_EAST_MARGIN)" | bc)
ifeq ($(OUTLINE),b)
OUTLINE_WIDTH := $(OUTLINE_WIDTH_B)
else
OUTLINE_WIDTH := $(shell echo "scale=6; w = $(OUTLINE_WIDTH_B) / 0.92 / 0.054; scale=0; s = w / 1; if (s < w) s += 1; s * 0.054" | bc)
endif
export OUTLINE_WIDTH
export DIE_AREA = 0 0 $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT)
export CORE_AREA = 0 0 $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT)
export PIN_ORDER_FILE = $(FLOW_DIR)/sc_top.pins
export MACRO_HALO = 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/sc_top/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/sc_top/pins.tcl
export PDN_TCL = $(FLOW_DIR)/sc_top/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/sc_top/strip.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/sc_top/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/groute_post.tcl

# Placement
export PLACE_DENSITY = 0.68
export PRE_GLOBAL_PLACE_TCL = $(REPO)/tools/top_place.tcl

# Scan
# Chains 4 to 19 pass straight to the clusters in the RTL.
export SCAN_CHAINS = clk:0:3 ring_clk:3:1
export SCAN_SKIP = *.meta*
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# Spare cells
# A detour of a tenth of the period, 90.9 ps at 909 ps, through a spare
# NAND2 reaches 19 um (the fit of the Makefile's metal-change settings)
export SPARE_REACH = 19
export SPARE_CLOCK = clk ring_clk
export SPARE_KEEPOUT = $(FLOW_DIR)/sc_top/spare_keepout.txt

# Slew repair keeps 10% of each limit in hand. Without it, sign-off's
# extraction read a cluster output in A at 324 ps against its 320 ps.
export SLEW_MARGIN = 10

# Placement repair
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/sc_top/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock tree and repair
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/sc_top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT clock buffers, because the tree's latency comes off the reset's cycle.
# With RVT buffers and trunks on M4 to M7 (fastroute.tcl), the registers
# came at 650 ps on global routes, and with these at 525 ps.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# In outline B one BUFx12 of the tree fed three buffers 70 to 135 um apart in
# the band, over 509 um of routed wire, and the farthest reached 337 ps
# against the 320 ps limit at sign-off. The rest of the tree had been
# balanced to that slow branch, about 90 ps late. No cell of B's tree may now
# drive another more than 80 um away.
ifeq ($(OUTLINE),b)
export CTS_BUF_DISTANCE = 80
endif
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1
