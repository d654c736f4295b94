# Layout settings by stage

# Floorplan
# Utilisation counts synthesized cells with their scan twins plus macros.
CORE_UTILIZATION := 0.52
CORE_ASPECT := 1.4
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

FLOW_SETTINGS := CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_X CORE_MARGIN_Y MACRO_HALO TEMPLATE_GAP BANK_GAP \
  BANK_CHANNEL CHANNEL_MOUTH PIN_PITCH RAIL_WIDTH STRAP_M5_WIDTH STRAP_M5_PITCH STRAP_TM1_WIDTH STRAP_TM1_PITCH \
  PLACE_DENSITY SCAN_CHAINS SCAN_CORE_CHAINS SIGNAL_LAYERS
export $(FLOW_SETTINGS)
