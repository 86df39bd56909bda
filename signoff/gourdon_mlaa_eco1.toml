# Gourdon-MLAA ECO 1 sign-off, 1.05 GHz grade

include = ["signoff/gourdon_mlaa_eco1.limits.toml", "signoff/gourdon_mlaa.common.toml", "signoff/gourdon_mlaa_eco1.common.toml"]
design = "$build/eco1/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco1/synth/gourdon_mlaa.v"
def = "$build/eco1/final/gourdon_mlaa.def"
gds = "$build/eco1/final/gourdon_mlaa.gds"

# Modes, with the grade's variables as in the released configuration
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "952", CORE_UNCERTAINTY_PS = "28.6", MACRO_LEAD_PS = "60" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "952", CORE_UNCERTAINTY_PS = "28.6", MACRO_LEAD_PS = "60" }

# The released routed database, before fill
[frozen]
start = "$build/eco/gourdon_mlaa.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
