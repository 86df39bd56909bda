# Gourdon-MLAA ECO 1 sign-off, the part that both speed grades share

# Software core reset into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_reset_request"]
gated_by = ["u_cfg_reset.reset_4_n"]
reason = "software core reset request, held two clk_cfg cycles, two flops into clk_core, held low while the register block is in reset"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset.reset_4_n"]
reason = "the register block's synchronous reset also holds the software core reset request low at the input of its synchronizer into clk_core"

# ECO targets, from the cone count: 51 cone cells and 5 new registers
[[goal]]
figure = "cells_added"
max = 64

[[goal]]
figure = "cells_removed"
max = 32

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 160
