include = ["signoff/skew_engine.limits.toml", "signoff/skew_engine_eco_common.toml"]
design = "eco/design.json"
name = "skew_engine_eco"

[files]
synth = "build/eco/1_synth.v"
def = "build/skew_engine/14_status.def"
gds = "build/skew_engine/14_status.gds"

# The 937.5 MHz grade: core period in ps, read by both modes' constraints
[vars]
core_period = "1066.67"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLOCK_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_CLOCK_PERIOD = "$core_period" }
