# Topminnow-ATU sign-off configuration of the metal revision

include = ["signoff/atu.limits.toml", "signoff/atu.power.toml", "signoff/atu_common.toml", "signoff/grade_900mhz.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/atu/1_synth.v"
def = "build/eco/atu/6_final.def"
gds = "build/eco/atu/6_final.gds"

# The revision changes only wires and vias up to M7: cells, fill, pins, outline, the clock
# tree and the power layers M8 and M9 with their vias stay as the signed-off base has them
[frozen]
start = "build/atu/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree", "ports"]
layers = ["M8", "M9", "V7", "V8"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The revision routes 34 nets again, since version 3 to 4 changes three bits of the IDCODE; the
# rest is room for the router's repairs, as with the 24 nets of the first revision and its
# bound of 40

[[goal]]
figure = "nets_rerouted"
max = 50
