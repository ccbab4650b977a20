# Synthesis sizes its sums and products by its own estimate of the layout. At 800 ps it built long
# full-adder chains on paths that it timed with room to spare, and placement then took 50 to 100 ps more
# on them (run r14). It keeps 100 ps of the core period more, so that such sums get a faster carry.
set_clock_uncertainty -setup 128 [get_clocks clk]
