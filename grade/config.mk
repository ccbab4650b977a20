include flow/config.mk

# POWER GRID
# The grade draws about 18% more than release 1.x, and the drop peaks at the memories' pins. M8 and M9
# stay as in release 1.x, since the abstract's supply pins are the M9 straps. Below them M7 straps come
# every 5.4 um at half width, so M7 keeps its share of tracks, and the M5 straps are widened, which
# leaves M6 as it was for signals.
export PDN_M5_WIDTH = 0.216
export PDN_M7_PITCH = 5.4
export PDN_M7_WIDTH = 0.288

# FLOORPLAN
# The outline is release 1.x's, fixed. The grade's netlist after scan insertion fills 55.3% of that
# core (the target check's measurement of the grade's first placement), against the 53% for which the
# release sized it, so the target is that measured figure, not a chosen one.
export TARGET_UTILIZATION = 55.3

# PINS
# Every pin stands where release 1.0 has it, with its layer and size, from the list that release 1.0's
# placed design gives (flow/pin_order.py). The outline and the tracks are release 1.x's, so each pin goes
# to its listed position exactly, ahead of the flow's pin placement, which then keeps it.
export PRE_IO_PLACEMENT_TCL = $(abspath flow/pin_positions.tcl)
export PIN_POSITIONS = $(abspath compact/pin_order.txt)
# The target check holds every pin to that list's edge, layer, position and size, and to its order.
export PIN_ORDER = $(abspath compact/pin_order.txt)

# PLACEMENT
# Besides the middle band, screens cover the three places where the first global route left gcell
# edges one M6 track over. Each line below is one screen (west, south, east and north as fractions of
# the core), in this order:
#   middle band
#   east of the south reconstruction memory of the 8x8 size
#   gap of the reconstruction pair
#   east side of the south scale memory
export CENTRE_BAND = \
  0.2 0.4 0.9 0.6 \
  0.723 0.036 0.757 0.094 \
  0.684 0.094 0.708 0.131 \
  0.327 0.153 0.371 0.315

# CLOCK TREE
# ps. A path from register to register with no logic takes the skew as hold, and at 800 ps every hold
# buffer on a functional path costs setup.
export CTS_MAX_SKEW = 15
