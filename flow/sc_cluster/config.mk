# sc_cluster, hardened once and placed four times in sc_top

export DESIGN_NAME = sc_cluster
export DESIGN_NICKNAME = sc_cluster
export PLATFORM = asap7

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(REPO)/flow
LEVEL_DIR ?= $(REPO)/build/cluster

export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth.v
export SDC_FILE = $(REPO)/constraints/sc_cluster.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries and corners
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The floorplan step's own timing repair sets no dont-use cells
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl

# Outline
# Two rows of SRAMs against the east edge: two pairs of 64x256 in the north,
# the fifth 64x256 and the 256x64 pairs in the south, and a strip of logic
# of about 16 um on the west side for the pins and the adder trees. The
# width gives 62% of the free area to the cells of release 1.2
# (doc/floorplan.rst) and stays within the locked die area.
export DIE_AREA = 0 0 178.956 105.6
export CORE_AREA = 0 0 178.956 105.6
export MACRO_HALO = 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/sc_cluster/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/sc_cluster/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/sc_cluster.pins
export PDN_TCL = $(FLOW_DIR)/sc_cluster/pdn.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export FASTROUTE_TCL = $(FLOW_DIR)/sc_cluster/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/groute_post.tcl

# Placement
# The placer's own utilization is 55% in the narrower outline. At a target
# of 0.66 it packed the logic beside the channels' mouths, which left 7 gcell
# edges over at global route; 0.60 spreads it over the free rows (1 edge).
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 0

# Scan
export SCAN_CHAINS = clk:0:4
export SCAN_FOLD = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# Spare cells
# A detour of a tenth of the period, 90.9 ps at 909 ps, through a spare
# NAND2 reaches 19 um (the fit of the Makefile's metal-change settings)
export SPARE_REACH = 19
export SPARE_CLOCK = clk
export SPARE_KEEPOUT = $(FLOW_DIR)/sc_cluster/spare_keepout.txt

# Placement repair
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock tree and repair
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT clock buffers, as at the top. The top's tree is balanced against the
# cluster's insertion delay, and with RVT buffers (41 to 62 ps a stage) the
# top padded its own registers by some 130 ps to match.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# Useful skew: the partial-sum registers capture the adder of cycle 4 from
# registers behind the other gates, which the tree clocked up to 24 ps later,
# and launch only to the output pins, which keep 50 ps and more at 909 ps.
export CLOCK_DELAY_GATES = u_gate_partial.u_icg u_gate_partial.u_icg
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_SL
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1
