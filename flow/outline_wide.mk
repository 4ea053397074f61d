# the 2:1 outline of the specification

export FLOW_BUILD = build/flow
HANDOFF = build/handoff
CHECKS_BUILD = build/checks
ECO_BUILD = build/eco
# the level's name, which its sign-off configurations and hand-off views carry
LEVEL = $(DESIGN)
HANDOFF_NAME = $(LEVEL)
# the README's picture of the routed layout
LAYOUT_PICTURE = doc/layout.png

# floorplan
export CORE_ASPECT_RATIO = 0.5
# outline fixed at RTL freeze: 376 rows of 0.27 um and 3,750 sites of 0.054 um,
# the core that the frozen netlist gave at 56%; empty to derive it again
export CORE_ROWS = 376
export CORE_SITES = 3750
# lane 8 shares its channel with the log macro at the east end of the pending row
export LOG_PLACE = row
export MACRO_CHANNEL = 16.2
export MACRO_EAST_GAP = 0
export MACRO_WEST_MIN = 20
# a bad floorplan that the floorplan check must reject
FLOORPLAN_CASE = tests/cases/floorplan_bad

# power grid
# feeds on the die's centre lines, with no FEED_ORIGIN
export FEED_ORIGIN =
export FEED_VSS_OFFSET =

# spare cells
# rows of clusters derived from the macro rows; the register front lies at x 109 to 141 um in the south
export SPARE_ROWS =
export SPARE_REG_CLUSTERS = r0c3 r0c4
export SPARE_CSR_CLUSTERS = r0c3 r0c4 r1c3 r1c4

# clock tree
# capture gates stay where global placement left them; moved to their registers, the tree came out
# 12 ps shallower but with 3 ps more skew and 810 more hold cells at the clock-tree stage
export CTS_CAPTURE_AT_REGISTERS = 0
