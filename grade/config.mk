include flow/config.mk

# POWER GRID
# The grade draws about 18% more than release 1.x, and the drop peaks at the memories' pins. M8 and M9
# stay as in release 1.x, since the abstract's supply pins are the M9 straps. Below them M7 straps come
# every 5.4 um at half width, so M7 keeps its share of tracks, and the M5 straps are widened, which
# leaves M6 as it was for signals.
export PDN_M5_WIDTH = 0.216
export PDN_M7_PITCH = 5.4
export PDN_M7_WIDTH = 0.288

# PINS
# Every pin stands where release 1.0 has it, with its layer and size, from the list that release 1.0's
# placed design gives (flow/pin_order.py). The outline and the memory spans are release 1.x's, so each
# pin keeps its track. The pins are placed ahead of the flow's pin placement, which then keeps them.
export PRE_IO_PLACEMENT_TCL = $(abspath flow/pin_order.tcl)
export PIN_ORDER = $(abspath compact/pin_order.txt)
# The target check holds every pin to that list's edge, layer, position and size.
export PIN_POSITIONS = $(abspath compact/pin_order.txt)
