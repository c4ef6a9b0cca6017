# Flow settings, by stage

# synthesis
CORE_PERIOD_NS = 8.696
NUM_PE ?= 12
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

# ABC's delay target for the logic between registers. ABC reached 5.79 ns at a target of 6.0,
# 4.49 at 4.5, 4.22 at 4.0 (+6,100 cells over 6.0) and 4.16 at 3.5 (+12,200), so 4.0 is where
# its delay stops paying for the cells.
export ABC_DELAY_NS ?= 4.0

# floorplan
# Core frozen at RTL freeze (ff7f612): macros and the cells after scan replacement at 52%
# utilization and 1.6:1. Later growth raises utilization and leaves the macros where they are.
CORE_WIDTH_UM = 3319.20
CORE_HEIGHT_UM = 2075.22
ASPECT_RATIO = 1.6
CORE_MARGIN_UM = 10
MACRO_HALO_UM = 10
# Each outer SRAM row sends about 140 nets per macro to the middle band, and Metal1 to Metal4 are
# blocked over the inner row, so they climb through the gaps between columns and west of the
# channel-state column. At 80 um the gaps overflowed in global routing.
COLUMN_GAP_UM = 200
WEST_GAP_UM = 100
EVENT_EAST_MARGIN_UM = 100
PIN_CHANNEL_UM = 80
GAP_MOUTH_UM = 40
TRACK_PITCH_X_UM = 0.48
TRACK_PITCH_Y_UM = 0.42

# routing layers
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5
SUPPLY_LAYERS = Metal5 TopMetal1

# power grid: TopMetal1 stripes, Metal5 straps over the cells, Metal5 over the SRAMs
STRIPE_WIDTH_UM = 20
STRIPE_PITCH_UM = 50
STRAP_WIDTH_UM = 5
STRAP_PITCH_UM = 22.68
SRAM_STRAP_WIDTH_UM = 4
RAIL_VIA_COLUMNS = 6
SUPPLY_TAPS_PER_EDGE = 3

# placement and setup repair (utilization in percent of the core, macros included)
PLACE_DENSITY = 0.60
export SETUP_MARGIN_NS ?= 0.1
export MAX_BUFFER_PERCENT ?= 10
export MAX_UTILIZATION ?= 65

# clock tree
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER_UM = 60
# A leaf buffer's registers stay within twice this span; wider leaves get a copy for each group
CTS_LEAF_REACH_UM = 150
# At 100 um the core tree's mean insertion delay was 4.2 ns at the slow corner, 3.5 at 200
CTS_BUF_DISTANCE_UM = 200
SRAM_CLOCK_LEAD_NS = 0.65
SRAM_CLOCK_REACH_UM = 300
AXI_BALANCE_CELL = sg13g2_dlygate4sd3_1
AXI_BALANCE_STEP_NS = 0.55
# Sign-off read hold 0.02 to 0.04 ns short at SRAM inputs (fast corner) after repair to 0.03
HOLD_MARGIN_NS = 0.1
CTS_SETUP_PASSES = 10

# global routing
ROUTE_ADJUSTMENT_METAL2 = 0.65
ROUTE_ADJUSTMENT_METAL3 = 0.5
ROUTE_ADJUSTMENT_UPPER = 0.15
ROUTE_ITERATIONS = 50
