# Gourdon-MLAA layout settings of the 1.2 GHz speed grade, on top of
# flow/settings.tcl

# The grade keeps the released outline, 783 rows of 0.27 um (a 211.41 um core
# and a 213.57 um die), so that its abstract has the same outline and pins
# as the 1.05 GHz grade's
set floorplan(core_rows) 783

# clock trees
# The paths into the banks bind at SS and the read paths keep about 25 ps
# more, so the macros lead the registers by 55 ps at FF, still over their
# 50 ps input hold, and by about 95 ps at SS
set cts(macro_lead) 55

# Behind the tree the slack beyond 25 ps is given back as power, by smaller
# cells and RVT. The 1.05 GHz grade leaves it out, because there it left
# drivers too small for their routed wires.
set cts(recover_margin) 25

# The macro branches take BUFx6f, a smaller buffer than the 1.05 GHz grade's.
# At 1.05 GHz, where the recovery is left out, BUFx6f branches missed setup by
# 15 ps on a read path out of bank 7, and BUFx12f branches met it.
set cts(macro_buffer) BUFx6f_ASAP7_75t_R

# routing
# A second round of the routed-database repair starts from the wires that the
# first one routed, where the first round's own estimate read 17 ps too high
set route(eco_rounds) 2
