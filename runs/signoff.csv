name,figure,value
gourdon_mlaa,bench_line_cycles,86
gourdon_mlaa,cell_area_um2,12771.8
gourdon_mlaa,cell_power_mw,27.2611
gourdon_mlaa,core_area_um2,44694.2
gourdon_mlaa,die_area_um2,45612.1
gourdon_mlaa,excepted_endpoints,216
gourdon_mlaa,exceptions,16
gourdon_mlaa,hold_slack_ns,0.008139
gourdon_mlaa,max_delays_ns,0.952
gourdon_mlaa,period_ns,0.952
gourdon_mlaa,power_mw,77.9628
gourdon_mlaa,setup_slack_ns,0.048101
gourdon_mlaa,synth_cells,57873
gourdon_mlaa,timed_endpoints,72534
gourdon_mlaa,wire_length_um,1.12721e+06
gourdon_mlaa_1200,bench_line_cycles,86
gourdon_mlaa_1200,cell_area_um2,13032.5
gourdon_mlaa_1200,cell_power_mw,30.8219
gourdon_mlaa_1200,core_area_um2,44694.2
gourdon_mlaa_1200,die_area_um2,45612.1
gourdon_mlaa_1200,excepted_endpoints,216
gourdon_mlaa_1200,exceptions,16
gourdon_mlaa_1200,hold_slack_ns,0.010245
gourdon_mlaa_1200,max_delays_ns,0.833
gourdon_mlaa_1200,period_ns,0.833
gourdon_mlaa_1200,power_mw,88.459
gourdon_mlaa_1200,setup_slack_ns,0.041794
gourdon_mlaa_1200,synth_cells,59908
gourdon_mlaa_1200,timed_endpoints,72534
gourdon_mlaa_1200,wire_length_um,1.09977e+06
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
