name,figure,value
balsas_mod,bench_cycles,322396
balsas_mod,bench_samples_per_cycle,2
balsas_mod,bench_sustained_end_ns,246043
balsas_mod,bench_sustained_start_ns,7470.5
balsas_mod,cell_area_um2,8515.64
balsas_mod,core_area_um2,26283.9
balsas_mod,die_area_um2,30427.5
balsas_mod,excepted_endpoints,40
balsas_mod,exceptions,7
balsas_mod,hold_slack_ns,0.008079
balsas_mod,max_delays_ns,0.7407
balsas_mod,period_ns,0.7407
balsas_mod,power_mw,88.3627
balsas_mod,setup_slack_ns,0.10618
balsas_mod,synth_cells,44998
balsas_mod,timed_endpoints,52501
balsas_mod,wire_length_um,402976
balsas_mod_1500,bench_cycles,322396
balsas_mod_1500,bench_samples_per_cycle,2
balsas_mod_1500,bench_sustained_end_ns,222104
balsas_mod_1500,bench_sustained_start_ns,6743.6
balsas_mod_1500,cell_area_um2,8515.64
balsas_mod_1500,core_area_um2,26283.9
balsas_mod_1500,die_area_um2,30427.5
balsas_mod_1500,excepted_endpoints,40
balsas_mod_1500,exceptions,7
balsas_mod_1500,hold_slack_ns,0.008079
balsas_mod_1500,max_delays_ns,0.66665
balsas_mod_1500,period_ns,0.66665
balsas_mod_1500,power_mw,95.1574
balsas_mod_1500,setup_slack_ns,0.03213
balsas_mod_1500,synth_cells,44998
balsas_mod_1500,timed_endpoints,52501
balsas_mod_1500,wire_length_um,402976
