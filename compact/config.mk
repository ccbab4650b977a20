include flow/config.mk

# FLOORPLAN
# Sized for 65% starting utilization of the patched netlist after scan insertion, long side east-west.
# The core is 456 rows of 0.27 um by 3,436 sites of 0.054 um, inside the release's margin, which gives
# 65.0% at an aspect of 1.507 and a die of 24,196 um2. Exact 3:2 (3,420 sites, 65.3%) left one gcell
# edge over capacity in global routing.
export TARGET_UTILIZATION = 65.0
export TARGET_ASPECT = 1.5
# um of width and height in one step of the outline's grid, 60 sites by 8 rows, which keeps 3:2. The
# target check allows half a step.
export OUTLINE_STEP = 3.24 2.16
export CORE_WIDTH = 185.544
export CORE_HEIGHT = 123.120
export CORE_AREA = 2.16 2.16 187.704 125.280
export DIE_AREA = 0 0 189.864 127.440
export MACRO_PLACES_TCL = $(abspath compact/macro_places.tcl)
# um of halo on the side of each scale memory that faces the channel between them, whose corners the
# north scale memory's read-data wires turn
export SCALE_CHANNEL_HALO = 3.0
# um between the memories of a pair. The west memory faces its pins into the gap, which holds their pin
# logic and hold buffers behind the wider pin halo.
export MACRO_PAIR_SPACING = 14

# PINS
# Every pin keeps the edge, layer and order that it has in release 1.x, spread over the shorter edges.
# compact/pin_order.txt is written from release 1.0's placed DEF (make compact-pin-order). The pins are
# placed ahead of the flow's pin placement, which then keeps them.
export PRE_IO_PLACEMENT_TCL = $(abspath flow/pin_order.tcl)
export PIN_ORDER = $(abspath compact/pin_order.txt)

# PLACEMENT
# The memories and their halos keep their room, so the logic's rows shrink by about a quarter and
# start near 62% full. Besides the middle band, the screen covers the three spots where global routes
# still overflowed once the memories had their places: the channel's mouth at the north scale memory's
# read pins, the column beside the south input memory's read pins, and the run east of the south pair.
# At 55% the screened middle band stayed the coolest part of the core while the channel's mouths
# overflowed, so the screen holds 65%.
export PLACE_DENSITY = 0.70
export CENTRE_BAND = 0.2 0.4 0.9 0.66  0.325 0.585 0.395 0.682  0.054 0.244 0.119 0.325  0.779 0.0 0.833 0.244
export CENTRE_MAX_DENSITY = 65
# um of M5 and M7 kept free of signal routing along each memory's pin edge
export PIN_EDGE_STRIP = 1.2

# ECO
# ps. The routed block met hold at FF by 3 ps. Flat timing at the top loses a few picoseconds of hold
# against the block alone, so the routed database is repaired to the margin of the release's repair.
export ECO_HOLD_MARGIN = 10
