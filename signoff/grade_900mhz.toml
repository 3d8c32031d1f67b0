# Topminnow-ATU sign-off settings of the 900 MHz grade

# Scan ports in the functional modes: half the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# Modes, with the grade's core period in ps for the constraints
[[mode]]
name = "func"
sdc = ["constraints/atu_func.sdc"]
vars = { ATU_CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/atu_shift.sdc"]
vars = { ATU_CORE_PERIOD = "1111" }

[[mode]]
name = "mbist"
sdc = ["constraints/atu_mbist.sdc"]
vars = { ATU_CORE_PERIOD = "1111" }
