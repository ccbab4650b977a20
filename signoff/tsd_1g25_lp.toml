include = "signoff/tsd_1g25_common.toml"
name = "tsd-1g25-lp"
design = "build/$build/design.json"
patience = 3

# Release 1.3's layout is measured over the same window with -D build=grade.
[vars]
build = "lowpower"

[files]
synth = "build/$build/synth/tsd.v"
def = "build/$build/layout/6_final.def"
gds = "build/$build/layout/6_final.gds"

# POWER
# ns of the workload run at 800 ps: from the first macroblock beat accepted to the last level or
# reconstruction beat accepted, which leaves out the resets and the table set-up ahead of the traffic.
[power]
from_ns = 16243
to_ns = 28075

[[goal]]
figure = "power_mw"                 # over the window above
max = 50
