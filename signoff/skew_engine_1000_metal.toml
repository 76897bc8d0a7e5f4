include = ["signoff/skew_engine_1000.limits.toml", "signoff/skew_engine_common.toml"]
design = "design.json"

[files]
synth = "build/skew_engine/1_synth.v"
def = "build/metal_fix/$metal_stage/$metal_stage.def"
gds = "build/metal_fix/$metal_stage/$metal_stage.gds"

# The 1000 MHz grade: core period in ps, read by both modes' constraints. The metal fix's stage
# and the copy of its base stage are those of the revision trial unless make names others.
[vars]
core_period = "1000"
metal_base = "13_vt"
metal_stage = "14_revision"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLOCK_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_CLOCK_PERIOD = "$core_period" }

# The workload runs at the grade's period, so that power and IR drop are those of 1000 MHz
[power]
workload = "test=workload +period_ns=1.0"

# METAL-ONLY FIX
[frozen]
start = "build/metal_fix/$metal_stage/$metal_base.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the layout revision moves load pins between its two tie nets, and every cell stays where the base stage placed it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
