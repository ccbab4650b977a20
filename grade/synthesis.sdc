# Synthesis sizes its adders and products by its own estimate of the layout, which at 800 ps left
# ripple-carry sums on paths that placement then missed. It keeps 50 ps of the core period more for
# wires, the clock tree and repair, about what release 1.x lost from placement to sign-off.
set_clock_uncertainty -setup 78 [get_clocks clk]
