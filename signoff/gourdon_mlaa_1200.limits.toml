# Gourdon-MLAA 1.2 GHz speed grade sign-off limits, from the specification
# Same block, outline, ports and targets as the 1.05 GHz grade, with clk_core at 833 ps

kind = "block"
kit = "asap7"

# ceiling: twice the planned 75,000 cells
cells = 150000

[limits]
ir_drop_pct = 3.0

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# every crossing and asynchronous input within one clk_core period
[timing]
max_delay_ns = 0.833

# functional clocks, setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_l2"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# pixel streams on clk_core
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# L2 return bus on clk_l2
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# register port on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# test and other ports in functional mode, 40% of their clock
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift, 4 ns each way at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# macro power at full rate, scaled from 1.05 to 1.2 GHz (8/7) and rounded up, at the slow corner of the targets
[power]
corner = "SS"
# power while every stream runs, from launch line 9 to the end of the
# workload strip's 24 input lines, which starts at about 236 ns
from_ns = 950
to_ns = 1900
macro_mw = { fakeram7_64x256 = 2.29, fakeram_256x64 = 1.38, fakeregfile_64x64 = 0.69 }

# one strip line per ceil(512 / 6) = 86 cycles at six lanes, from the workload's FIGURE line_cycles
[[goal]]
figure = "bench_line_cycles"
max = 86

# square outline at 62% starting utilization: 57,483 synthesized cells (9,541 um²) and the
# 15 macros (18,136 um²) give a 211.41 um core and, with 1.08 um margins, a 213.57 um die
# the grade keeps the released outline, so that the GPU top can take either grade
[[goal]]
figure = "die_area_um2"
min = 45612
max = 45613

# power at full rate a fifth below release 1.2 (119.04 mW in the same window), an estimate
# because the macros have a typical model only and their Liberty charges every clock edge
[[goal]]
figure = "power_mw"
max = 95.2

# standard-cell power at full rate a tenth below release 1.2 (31.48 mW in the same window)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.3
