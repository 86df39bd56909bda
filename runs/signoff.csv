name,figure,value
gourdon_mlaa,bench_line_cycles,86
gourdon_mlaa,cell_area_um2,12986
gourdon_mlaa,cell_power_mw,27.3112
gourdon_mlaa,core_area_um2,44694.2
gourdon_mlaa,die_area_um2,45612.1
gourdon_mlaa,excepted_endpoints,216
gourdon_mlaa,exceptions,16
gourdon_mlaa,hold_slack_ns,0.005123
gourdon_mlaa,max_delays_ns,0.952
gourdon_mlaa,period_ns,0.952
gourdon_mlaa,power_mw,78.0104
gourdon_mlaa,setup_slack_ns,0.046376
gourdon_mlaa,synth_cells,58290
gourdon_mlaa,timed_endpoints,72374
gourdon_mlaa,wire_length_um,1.1427e+06
gourdon_mlaa_1200,bench_line_cycles,86
gourdon_mlaa_1200,cell_area_um2,12985.3
gourdon_mlaa_1200,cell_power_mw,30.7632
gourdon_mlaa_1200,core_area_um2,44694.2
gourdon_mlaa_1200,die_area_um2,45612.1
gourdon_mlaa_1200,excepted_endpoints,216
gourdon_mlaa_1200,exceptions,16
gourdon_mlaa_1200,hold_slack_ns,0.007662
gourdon_mlaa_1200,max_delays_ns,0.833
gourdon_mlaa_1200,period_ns,0.833
gourdon_mlaa_1200,power_mw,88.4219
gourdon_mlaa_1200,setup_slack_ns,0.038992
gourdon_mlaa_1200,synth_cells,59463
gourdon_mlaa_1200,timed_endpoints,72374
gourdon_mlaa_1200,wire_length_um,1.11236e+06
gourdon_mlaa_1200_eco1,bench_line_cycles,86
gourdon_mlaa_1200_eco1,cell_area_um2,13021.3
gourdon_mlaa_1200_eco1,core_area_um2,44694.2
gourdon_mlaa_1200_eco1,die_area_um2,45612.1
gourdon_mlaa_1200_eco1,excepted_endpoints,216
gourdon_mlaa_1200_eco1,exceptions,16
gourdon_mlaa_1200_eco1,hold_slack_ns,0.00744
gourdon_mlaa_1200_eco1,max_delays_ns,0.833
gourdon_mlaa_1200_eco1,period_ns,0.833
gourdon_mlaa_1200_eco1,power_mw,108.09
gourdon_mlaa_1200_eco1,setup_slack_ns,0.013593
gourdon_mlaa_1200_eco1,synth_cells,59245
gourdon_mlaa_1200_eco1,timed_endpoints,72280
gourdon_mlaa_1200_eco1,wire_length_um,1.11321e+06
gourdon_mlaa_eco1,bench_line_cycles,86
gourdon_mlaa_eco1,cell_area_um2,12757.7
gourdon_mlaa_eco1,core_area_um2,44694.2
gourdon_mlaa_eco1,die_area_um2,45612.1
gourdon_mlaa_eco1,excepted_endpoints,216
gourdon_mlaa_eco1,exceptions,16
gourdon_mlaa_eco1,hold_slack_ns,0.008688
gourdon_mlaa_eco1,max_delays_ns,0.952
gourdon_mlaa_eco1,period_ns,0.952
gourdon_mlaa_eco1,power_mw,95.2068
gourdon_mlaa_eco1,setup_slack_ns,0.040982
gourdon_mlaa_eco1,synth_cells,57758
gourdon_mlaa_eco1,timed_endpoints,72280
gourdon_mlaa_eco1,wire_length_um,1.13717e+06
