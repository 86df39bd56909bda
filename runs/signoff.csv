name,figure,value
gourdon_mlaa,bench_line_cycles,86
gourdon_mlaa,cell_area_um2,12789.2
gourdon_mlaa,core_area_um2,44694.2
gourdon_mlaa,die_area_um2,45612.1
gourdon_mlaa,excepted_endpoints,208
gourdon_mlaa,exceptions,16
gourdon_mlaa,hold_slack_ns,0.007407
gourdon_mlaa,max_delays_ns,0.952
gourdon_mlaa,period_ns,0.952
gourdon_mlaa,power_mw,95.1358
gourdon_mlaa,setup_slack_ns,0.047265
gourdon_mlaa,synth_cells,57483
gourdon_mlaa,timed_endpoints,72246
gourdon_mlaa,wire_length_um,1.1303e+06
