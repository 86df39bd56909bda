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

# Committed hand-off views of the ECO'd grade
[[rebuilt]]
committed = "views/eco1/gourdon_mlaa.lef"
built = "$build/eco1/handoff/gourdon_mlaa.lef"

[[rebuilt]]
committed = "views/eco1/gourdon_mlaa_*.lib"
built = "$build/eco1/handoff/gourdon_mlaa_*.lib"

# The released routed database before fill, as DEF
[frozen]
start = "$build/eco/gourdon_mlaa.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new flops join the clock tree as sinks, and the gates of the changed
# registers' old cones that nothing read any more are swept (the ECO stage's
# eco_cells.txt lists them)
except = ["u_cdc.u_core_reset_sync.g_bit[0].g_stage[0].u_flop", "u_cdc.u_core_reset_sync.g_bit[0].g_stage[1].u_flop", "u_regs.core_reset_hold$_DFFE_PP_", "u_regs.core_reset_pending$_DFFE_PP_", "u_regs.core_reset_request$_DFFE_PP_", "rebuffer9619", "_069291_", "_069302_", "_069290_", "_068821_", "_069301_", "_068819_", "_069289_", "_068818_", "_068817_"]
reason = "the five flops of the software reset are new sinks of the released clock tree; the swept cells are the old cones of u_core_reset's three stages and of STATUS bits 0 and 2 of u_regs.rdata_reg, with their buffers, which the ECO replaces"
