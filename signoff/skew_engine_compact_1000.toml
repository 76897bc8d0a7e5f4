include = ["signoff/skew_engine_compact_1000.limits.toml", "signoff/skew_engine_common.toml"]
design = "design.json"

[files]
synth = "build/skew_engine_compact/1_synth.v"
def = "build/skew_engine_compact/13_vt.def"
gds = "build/skew_engine_compact/13_vt.gds"

# The 1000 MHz grade: core period in ps, read by both modes' constraints
[vars]
core_period = "1000"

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
