# Topminnow-ATU sign-off configuration of the 1 GHz grade

include = ["signoff/atu_1ghz.limits.toml", "signoff/atu.power.toml", "signoff/atu_common.toml"]
design = "build/1ghz/design.json"

[files]
synth = "build/1ghz/atu/1_synth.v"
def = "build/1ghz/atu/6_final.def"
gds = "build/1ghz/atu/6_final.gds"

# The grade drops into the 900 MHz grade's footprint: the same die, core, pins and ports
[frozen]
start = "build/atu/6_final.def"
keep = ["pins", "pin_order", "outline", "ports"]

# Scan ports in the functional modes: half the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Modes, with the grade's core period in ps for the constraints
[[mode]]
name = "func"
sdc = ["constraints/atu_func.sdc"]
vars = { ATU_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/atu_shift.sdc"]
vars = { ATU_CORE_PERIOD = "1000" }

[[mode]]
name = "mbist"
sdc = ["constraints/atu_mbist.sdc"]
vars = { ATU_CORE_PERIOD = "1000" }
