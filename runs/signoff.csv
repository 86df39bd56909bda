name,figure,value
gourdon_mlaa,bench_line_cycles,128
gourdon_mlaa,cell_area_um2,8561.62
gourdon_mlaa,core_area_um2,39704.5
gourdon_mlaa,die_area_um2,40570
gourdon_mlaa,excepted_endpoints,208
gourdon_mlaa,exceptions,16
gourdon_mlaa,hold_slack_ns,0.005446
gourdon_mlaa,max_delays_ns,0.952
gourdon_mlaa,period_ns,0.952
gourdon_mlaa,power_mw,91.2882
gourdon_mlaa,setup_slack_ns,0.059686
gourdon_mlaa,synth_cells,38940
gourdon_mlaa,timed_endpoints,52138
gourdon_mlaa,wire_length_um,934959
