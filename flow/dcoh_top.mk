# Top level settings, by stage

export DESIGN_NAME = dcoh_top

# Libraries
export ASAP7_VT_LIST = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(SLICE_ABSTRACT)/dcoh_slice.lef
export SLICE_VIEW = $(SLICE_ABSTRACT)/dcoh_slice_@CORNER@.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(SLICE_VIEW)
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export PLACE_SITE = asap7sc7p5t
export FLOORPLAN_TCL = $(FLOW_DIR)/top_floorplan.tcl
export CORE_UTILIZATION = 55
export CORE_UTILIZATION_TOLERANCE = 8
export UTILIZATION_EXCLUDES = dcoh_slice
# Repair and the clock tree grew the spine's cell area by 25% from placement to the routed
# top (run r11), most of it hold buffers on scan paths, so the spine allows for 22%.
export REPAIR_GROWTH_MARGIN = 19
export TREE_GROWTH_MARGIN = 3
export EDGE_MARGIN = 0.576
export SLICE_CHANNEL = 9.984
export RECALL_CHANNEL = 8.064
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ORIENTATION = dcoh_slice:south:R0 dcoh_slice:north:MX fakeram7_64x256:west:MY fakeram7_64x256:east:R0
export PIN_PLACEMENT_TCL = $(FLOW_DIR)/top_pins.tcl
export PIN_SIDES = left:acc_* right:h2d_* right:d2h_* bottom:*
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7 M5
export PIN_MIN_DISTANCE = 1
export CLOCK_PIN_CENTER = clk
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# Scan
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_SYNC_FIRST_STAGE = */meta* *.meta*
export SCAN_CHAINS = clk:8:0 csr_clk:1:8 wrck:1:9
export SCAN_ENABLE = scan_en
export SCAN_ORDER_BIN = 2.7
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_ENABLE_BUFFER = BUFx4f_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 24

# Power grid
export PDN_TCL = $(FLOW_DIR)/top_grid.tcl
export PDN_M5_PITCH = 5.376
export PDN_M6_PITCH = 6.400
export PDN_M7_PITCH = 10.240
export PDN_MESH_PITCH = 5.0
export BUMP_PITCH = 50.0
export BUMP_PAD = 16.0
export PDN_TRACK_BUDGET = M7 mc_*

# Placement
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
export SETUP_SLACK_TARGET = -59

# Clock tree and repair
# The slices are sinks of the core tree with the insertion delay of their own views, and
# their clock pins are padded up to the arrival at the top's own registers.
export REPAIR_CORNERS = slow fast
export MIN_CLOCK_LAYER = M4
export CLOCK_WIRE_LAYER = M5
export CTS_MAX_SKEW = 30
export CTS_BLOCK_SINKS = dcoh_slice
export MACRO_CLOCK_LEAD = 0
export CTS_TCL = $(FLOW_DIR)/top_cts.tcl
export CLOCK_PAD_CELL = BUFx4_ASAP7_75t_R
# The registers behind the host and accelerator inputs are clocked 45 ps ahead of the mean at
# the slow corner (24 ps at the fast one), and none more than 50 ps ahead, inside the sign-off
# clock check's 58.8 ps (5% of the period).
export PORT_CLOCK_INPUTS = acc_* h2d_* d2h_*
export PORT_CLOCK_OFFSET = 45
export PORT_CLOCK_BOUND = 50
export PORT_CLOCK_SLACK = 15
export SETUP_MARGIN = 100
export HOLD_MARGIN = 10
# Hold repair keeps 100 ps of setup slack at the slow corner, the sign-off slack of release
# 1.0 less a few picoseconds
export HOLD_SETUP_MARGIN = 100

# Routing
# The memory buses come down to their pins over the slices on M7 alone, where they take about
# half of its tracks, so M7 keeps its full capacity.
export ROUTING_LAYER_ADJUSTMENT = M2-M6 0.25 M7 0
export ROUTE_SLACK_LIMIT = 60
export ROUTE_RETRIES = 2
export ROUTE_RETRY_REACH = 3.0
export ECO_ROUNDS = 2
# Register clock pins over 62 ps at the slow corner get a buffer in the ECO stage. Sign-off
# allows 60 ps at the typical corner, where a net driven through a long wire reads only about
# 10% less than at the slow one (67.7 against 61.3 ps on a snoop slot's register).
export CLOCK_SINK_SLEW = 62
export CLOCK_SINK_BUFFER = BUFx8_ASAP7_75t_R

# Fill
export FILL_CELLS = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
export PHYSICAL_CELLS = TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*

# GDS
# The SRAMs have no layout in the kit and stay empty cells. The slices come from their own GDS.
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(LAYOUT_BUILD)/dcoh_slice/final.gds
