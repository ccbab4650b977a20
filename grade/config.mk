include flow/config.mk

# POWER GRID
# The grade draws about 18% more than release 1.x, and the drop peaks at the memories' pins. M8 and M9
# stay as in release 1.x, since the abstract's supply pins are the M9 straps. Below them M7 straps come
# every 5.4 um at half width, so M7 keeps its share of tracks, and the M5 straps are widened, which
# leaves M6 as it was for signals.
export PDN_M5_WIDTH = 0.216
export PDN_M7_PITCH = 5.4
export PDN_M7_WIDTH = 0.288
