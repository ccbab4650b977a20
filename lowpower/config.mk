include grade/config.mk
LAYOUT_BASE_CONFIG = grade/config.mk

# CLOCK TREE
# Every memory clock pin sits behind a clock gate of its own. The gates come off the tree before it is
# built, and afterwards each goes beside its memory's clock pins, on a tap of the register tree, with a
# buffer from the gate to the pins.
export MEMORY_CLOCK_GATES = 1
# Clocks and their mean register arrival at the slow corner (ps), by the flow's estimate at this stage.
# A top is balanced to release 1.3's routed arrivals (clk 331.3 ps), and the routed mean lies below this
# estimate by an amount that follows the netlist: 15.8 ps for release 1.3, 9.5 ps for release 1.4 with
# all its patches. So clk aims at 331.3 + 9.5 ps here. reg_clk aims at release 1.3's own mean at this
# stage. The tree builder's insertion delay moves by tens of picoseconds with the netlist, so where the
# tree comes early, buffers of these sizes go in front of its root.
export CLOCK_MEAN_ARRIVAL = clk 341 reg_clk 259
export CLOCK_DELAY_BUFFERS = $(foreach size,2 3 4 4f 6f 8 12 16f,BUFx$(size)_ASAP7_75t_L)
# The tree builder balances a gated branch only coarsely. A branch whose registers come earlier than
# the mean by more than this (ps) gets delay buffers in front of its gate. One buffer adds about 13 ps at
# the slow corner, so a branch within half of that can't be brought nearer.
export CLOCK_GATE_TOLERANCE = 5
