# Topminnow-ATU sign-off configuration of the square derivative

include = ["signoff/atu_square.limits.toml", "signoff/atu_square.power.toml", "signoff/atu_common.toml", "signoff/grade_900mhz.toml"]
design = "design.json"

[files]
synth = "build/square/atu/1_synth.v"
def = "build/square/atu/6_final.def"
gds = "build/square/atu/6_final.gds"

# The derivative serves the same partition interface as the 900 MHz block: the same ports,
# on a square die with its own pin places
[frozen]
start = "build/atu/6_final.def"
keep = ["ports"]
