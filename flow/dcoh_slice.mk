# Slice partition settings, by stage

export DESIGN_NAME = dcoh_slice

# Libraries
export ASAP7_VT_LIST = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export CORE_UTILIZATION = 53
export CORE_UTILIZATION_TOLERANCE = 2.5
# Repair, hold buffers and the clock tree grew the cell area by 14.9% from placement to
# the routed slice in run r11, 14.1% in r16 and 18.5% in a layout of the five-slot RTL
# (routed at 55.7%), so the outline allows for 17%.
export TREE_GROWTH_MARGIN = 3
export REPAIR_GROWTH_MARGIN = 14
export DIE_SNAP_Y = 0.032 0.128
export CORE_MARGIN = 0.540
export PLACE_SITE = asap7sc7p5t
export FLOORPLAN_TCL = $(FLOW_DIR)/slice_floorplan.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_CHANNEL = 12.096
export MACRO_ORIENTATION = fakeram_256x64:west:MY fakeram_256x64:east:R0 fakeregfile_128x64:*:R0
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_MIN_DISTANCE = 2
export PIN_PLACEMENT_TCL = $(FLOW_DIR)/slice_pins.tcl
export PIN_SIDES = top:*
export CLOCK_PIN_CENTER = clk
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export M6_BAND_FRACTION = 0.3334

# Scan
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_SYNC_FIRST_STAGE = */meta* *.meta*
export SCAN_CHAINS = clk:8:0 wrck:1:8
export SCAN_ENABLE = scan_en
export SCAN_ORDER_BIN = 2.7
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_ENABLE_BUFFER = BUFx4f_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 24

# Power grid
export PDN_TCL = $(FLOW_DIR)/slice_grid.tcl
export PDN_M5_PITCH = 5.376
export PDN_M6_PITCH = 6.400
export PDN_MIRROR_LAYER = M6

# Placement
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.62
export SETUP_SLACK_TARGET = -59

# Clock tree and repair
export REPAIR_CORNERS = slow fast
export MIN_CLOCK_LAYER = M4
export CLOCK_WIRE_LAYER = M5
export CTS_MAX_SKEW = 30
export CTS_BLOCK_SINKS =
# Setup repair and hold repair keep 85 ps of setup slack at the slow corner, about the sign-off
# slack of release 1.0, which a layout of the same netlist otherwise left anywhere from 40 ps up
export SETUP_MARGIN = 85
export HOLD_MARGIN = 15
export HOLD_SETUP_MARGIN = 85

# Routing
export ROUTING_LAYER_ADJUSTMENT = M2-M6 0.25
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
# The SRAMs have no layout in the kit and stay empty cells.
export GDS_ALLOW_EMPTY = fake.*
