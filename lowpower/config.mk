include grade/config.mk

# CLOCK TREE
# Every memory clock pin sits behind a clock gate of its own. The gates come off the tree before it is
# built, and afterwards each goes beside its memory's clock pins, on a tap of the register tree, with a
# buffer from the gate to the pins (flow/cts.tcl).
export MEMORY_CLOCK_GATES = 1
