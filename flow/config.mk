# Layout settings by stage

# Floorplan
# Utilisation counts synthesized cells with their scan twins plus macros.
# The outline is held at the one sized at RTL freeze, 413 rows by 4557
# sites (2187.36 x 1561.14 um of core), from 52% and 1.4:1.
CORE_UTILIZATION := 0.52
CORE_ASPECT := 1.4
CORE_ROWS := 413
CORE_SITES := 4557
# Margins between die and core are whole track pitches, and the south and
# north ones whole rows as well.
CORE_MARGIN_X := 10.08
CORE_MARGIN_Y := 11.34

# Macros
MACRO_HALO := 10
TEMPLATE_GAP := 40
BANK_GAP := 40
BANK_CHANNEL := 150
CHANNEL_MOUTH := 50

# Pins
PIN_PITCH := 1.26

# Power grid
RAIL_WIDTH := 0.44
STRAP_M5_WIDTH := 2.0
STRAP_M5_PITCH := 36.0
STRAP_TM1_WIDTH := 4.0
STRAP_TM1_PITCH := 72.0

# Placement
PLACE_DENSITY := 0.62

# Scan
SCAN_CHAINS := 8
SCAN_CORE_CHAINS := 6

# Layers
# Signals may use Metal1 to Metal5. Metal1 carries the rails and the pins of
# the cells, so routing starts on Metal2.
SIGNAL_LAYERS := Metal2-Metal5

FLOW_SETTINGS := CORE_UTILIZATION CORE_ASPECT CORE_ROWS CORE_SITES CORE_MARGIN_X CORE_MARGIN_Y MACRO_HALO TEMPLATE_GAP BANK_GAP \
  BANK_CHANNEL CHANNEL_MOUTH PIN_PITCH RAIL_WIDTH STRAP_M5_WIDTH STRAP_M5_PITCH STRAP_TM1_WIDTH STRAP_TM1_PITCH \
  PLACE_DENSITY SCAN_CHAINS SCAN_CORE_CHAINS SIGNAL_LAYERS
export $(FLOW_SETTINGS)

# Clock tree
# Tap points are offsets in um from the clk_core pin at the south edge of
# the core, in the order capture, histogram, log, classifier, control.
# Trunk buffers stand at most CTS_TRUNK_SPACING apart, and each branch is
# padded with CTS_PAD_CELL (about CTS_PAD_STEP_NS each) until its registers
# reach CTS_TARGET_NS nominal at the slow corner. SRAM clock pins, which
# the tree puts a little ahead, get pads only to reach CTS_SRAM_MIN_NS.
CTS_ROOT_BUFFER := sg13g2_buf_16
CTS_TAP_BUFFER := sg13g2_buf_8
CTS_TAP_OFFSETS := -50:40 -15:60 45:40 15:60 0:20
CTS_TRUNK_BUFFER := sg13g2_buf_8
CTS_TRUNK_SPACING := 350
CTS_CLUSTER_SIZE := 8
CTS_MAX_SKEW := 0.15
CTS_TARGET_NS := 2.44
CTS_SRAM_MIN_NS := 2.33
CTS_PAD_CELL := sg13g2_buf_1
CTS_PAD_STEP_NS := 0.09
# Cells of the tree below the trunk; empty lets the tree builder pick them
# (releases 1.0 to 1.2)
CTS_BUF_LIST :=
# Cell that drives each cluster of registers, and the slew that the leaves
# aim at, at the slow corner; empty lets the tree builder pick them
CTS_SINK_BUFFER :=
CTS_LEAF_SLEW_NS :=

# Repair after the tree
SETUP_SLACK_MARGIN := 0.0
HOLD_SLACK_MARGIN := 0.1
ROUTED_HOLD_MARGIN := 0.03
# Most rounds of pad trimming on extracted wires after detailed routing
BALANCE_ROUNDS := 4

# Routing
# Global routing keeps back a share of each layer's tracks, most on the
# crowded lower layers. The fillers are plain, without decap.
ROUTE_ADJUST_METAL2 := 0.65
ROUTE_ADJUST_METAL3 := 0.5
ROUTE_ADJUST_UPPER := 0.15
ANTENNA_CELL := sg13g2_antennanp
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# The stages from the clock tree on hash these beside the settings above.
TREE_SETTINGS := CTS_ROOT_BUFFER CTS_TAP_BUFFER CTS_TAP_OFFSETS CTS_TRUNK_BUFFER CTS_TRUNK_SPACING CTS_CLUSTER_SIZE \
  CTS_MAX_SKEW CTS_TARGET_NS CTS_SRAM_MIN_NS CTS_PAD_CELL CTS_PAD_STEP_NS CTS_BUF_LIST CTS_SINK_BUFFER CTS_LEAF_SLEW_NS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ROUTED_HOLD_MARGIN BALANCE_ROUNDS \
  ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER ANTENNA_CELL FILL_CELLS
export $(TREE_SETTINGS)
