include flow/config.mk

# FLOORPLAN
# Sized for 65% starting utilization of the patched netlist after scan insertion, 3:2, long side
# east-west. The core is 456 rows of 0.27 um by 3,420 sites of 0.054 um, inside the release's margin.
export TARGET_UTILIZATION = 65.3
export TARGET_ASPECT = 1.5
# um of width and height in one step of the outline's grid, 60 sites by 8 rows, which keeps 3:2. The
# target check allows half a step.
export OUTLINE_STEP = 3.24 2.16
export CORE_WIDTH = 184.680
export CORE_HEIGHT = 123.120
export CORE_AREA = 2.16 2.16 186.840 125.280
export DIE_AREA = 0 0 189.000 127.440
export MACRO_PLACES_TCL = $(abspath compact/macro_places.tcl)
# um between the memories of a pair. The west memory faces its pins into the gap, which holds their pin
# logic and hold buffers behind the wider pin halo.
export MACRO_PAIR_SPACING = 14

# PLACEMENT
# The memories and their halos keep their room, so the logic's rows shrink by about a quarter and
# start near 62% full. Besides the middle band, the screen covers the three spots where global routes
# still overflowed once the memories had their places: the channel's mouth at the north scale memory's
# read pins, the column beside the south input memory's read pins, and the run east of the south pair.
export PLACE_DENSITY = 0.70
export CENTRE_BAND = 0.2 0.4 0.9 0.66  0.325 0.585 0.395 0.682  0.054 0.244 0.119 0.325  0.779 0.0 0.833 0.244
export CENTRE_MAX_DENSITY = 55
