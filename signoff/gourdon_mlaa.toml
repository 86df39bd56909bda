# Gourdon-MLAA sign-off

include = ["signoff/gourdon_mlaa.limits.toml", "signoff/gourdon_mlaa.common.toml"]
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/gourdon_mlaa.v"
def = "$build/final/gourdon_mlaa.def"
gds = "$build/final/gourdon_mlaa.gds"

# Modes
# The grade's variables set the core period and setup uncertainty and the
# macro clock lead before the tree in the shared constraints, in ps; the build
# reads them from here (scripts/grade_vars.py).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "952", CORE_UNCERTAINTY_PS = "28.6", MACRO_LEAD_PS = "60" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "952", CORE_UNCERTAINTY_PS = "28.6", MACRO_LEAD_PS = "60" }

# Committed hand-off views
[[rebuilt]]
committed = "views/gourdon_mlaa.lef"
built = "$build/handoff/gourdon_mlaa.lef"

[[rebuilt]]
committed = "views/gourdon_mlaa_*.lib"
built = "$build/handoff/gourdon_mlaa_*.lib"
