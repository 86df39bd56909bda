# Gourdon-MLAA sign-off, 1.2 GHz speed grade

include = ["signoff/gourdon_mlaa_1200.limits.toml", "signoff/gourdon_mlaa.common.toml"]
# The grade's design file is design.json with clk_core at 0.833 ns, written
# by make (scripts/grade_design.py)
design = "$build/design.json"

[vars]
build = "build/1200"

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
vars = { CORE_PERIOD_PS = "833", CORE_UNCERTAINTY_PS = "25", MACRO_LEAD_PS = "104" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "833", CORE_UNCERTAINTY_PS = "25", MACRO_LEAD_PS = "104" }

# Committed hand-off views
[[rebuilt]]
committed = "views/1200/gourdon_mlaa.lef"
built = "$build/handoff/gourdon_mlaa.lef"

[[rebuilt]]
committed = "views/1200/gourdon_mlaa_*.lib"
built = "$build/handoff/gourdon_mlaa_*.lib"
