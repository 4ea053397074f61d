# the square derivative: the 2:1 part's design, ports and pin order in a square of its die area

export FLOW_BUILD = build/flow_square
HANDOFF = build/handoff_square
CHECKS_BUILD = build/checks_square
ECO_BUILD = build/eco_square
# the level's name, which its sign-off configurations and hand-off views carry
LEVEL = $(DESIGN)_square
HANDOFF_NAME = $(LEVEL)
# the README's picture of the routed layout
LAYOUT_PICTURE = doc/layout_square.png

# floorplan
# 531 rows and 2,656 sites: 143.42 um wide and 143.37 um tall, the 2:1 core's area within 0.1%
export CORE_ASPECT_RATIO = 1
export CORE_ROWS = 531
export CORE_SITES = 2656
# The log macro stands on the east side of the middle band, so both macro rows run flush from the
# west to the east core edge, and lane 8 faces west across a channel of its own. Five channels
# share the width that the nine lanes leave: (143.424 - 9 x 8.36) / 5 = 13.636 um.
export LOG_PLACE = band
export MACRO_CHANNEL = 13.636
export MACRO_EAST_GAP = 0
export MACRO_WEST_MIN = 0
# a bad floorplan that the floorplan check must reject
FLOORPLAN_CASE = tests/cases/floorplan_bad_square

# power grid
# Each rail has three rows of feeds 50 um apart, with a row over each macro row: VDD from the
# payload macros' centre line, VSS on the die's centre lines, half a pitch east of VDD, with the
# columns centred on the die. VSS on the VDD rows read 3.0% beside the pending macros' clock
# buffers at the north edge in BIST. The first VDD feed, and where VSS starts from it:
export FEED_ORIGIN = 10.292 15.08
export FEED_VSS_OFFSET = 25 7.685

# spare cells
# rows of clusters at 24, 72 and 120 um of the core; global placement puts the register block at
# x 80 to 108 um and y 16 to 42 um, between the four clusters that hold its extra cells, and the
# register front's flops in the south beside it
export SPARE_ROWS = 24 72 120
export SPARE_REG_CLUSTERS = r0c2 r0c3
export SPARE_CSR_CLUSTERS = r0c2 r0c3 r1c2 r1c3

# clock tree
# capture gates at their registers' centroid before the tree is built
export CTS_CAPTURE_AT_REGISTERS = 1
