# Topminnow-ATU sign-off configuration

include = ["signoff/atu.limits.toml", "signoff/atu.power.toml", "signoff/atu_common.toml", "signoff/grade_900mhz.toml"]
design = "design.json"

[vars]
layout = "build/atu/6_final.def"

[files]
synth = "build/atu/1_synth.v"
def = "$layout"
gds = "build/atu/6_final.gds"
