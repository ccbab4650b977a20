kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 2                     # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_64x28 = 1.5
macro_mw.fakeram7_64x256 = 1.5

[timing]
max_delay_ns = 0.800                # bound on every crossing and asynchronous input, one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800                   # 1.25 GHz speed grade
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0                     # 250 MHz
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0                     # 200 MHz scan shift
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.120]

# PORTS
[[timing.port]]
name = "mb_*"                       # west, macroblock input
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lev_*"                      # east, levels to the entropy coder
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rec_*"                      # east, reconstruction to the deblocking filter
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ctx_*"                      # east, context-state return
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rb_*"                       # south, register port on reg_clk
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_mb"      # from the workload run's FIGURE cycles_per_mb line
max = 320

# OUTLINE
# Speed grade: release 1.x's outline, die 208.764 x 140.400 um around a core of 204.444 x 136.080 um, so
# that the chip's floorplan takes it in place of release 1.1.
[[goal]]
figure = "die_area_um2"
min = 29310
max = 29311
