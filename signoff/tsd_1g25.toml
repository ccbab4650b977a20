include = "signoff/tsd_1g25_common.toml"
name = "tsd-1g25"
design = "build/$build/design.json"
patience = 3

[vars]
build = "grade"

[files]
synth = "build/$build/synth/tsd.v"
def = "build/$build/layout/6_final.def"
gds = "build/$build/layout/6_final.gds"
