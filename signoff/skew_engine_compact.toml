include = ["signoff/skew_engine_compact.limits.toml", "signoff/skew_engine_common.toml"]
design = "design.json"

[files]
synth = "build/skew_engine_compact/1_synth.v"
def = "build/skew_engine_compact/13_vt.def"
gds = "build/skew_engine_compact/13_vt.gds"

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
