name,figure,value
balsas_mod,bench_cycles,322396
balsas_mod,bench_samples_per_cycle,2
balsas_mod,bench_sustained_end_ns,245084
balsas_mod,bench_sustained_start_ns,6511.4
balsas_mod,cell_area_um2,8216.59
balsas_mod,core_area_um2,26283.9
balsas_mod,die_area_um2,30427.5
balsas_mod,excepted_endpoints,40
balsas_mod,exceptions,11
balsas_mod,hold_slack_ns,0.006984
balsas_mod,max_delays_ns,0.7407
balsas_mod,period_ns,0.7407
balsas_mod,power_mw,89.6538
balsas_mod,setup_slack_ns,0.037869
balsas_mod,synth_cells,44733
balsas_mod,timed_endpoints,52083
balsas_mod,wire_length_um,397003
balsas_mod_spares,bench_cycles,322396
balsas_mod_spares,bench_samples_per_cycle,2
balsas_mod_spares,bench_sustained_end_ns,245084
balsas_mod_spares,bench_sustained_start_ns,6511.4
balsas_mod_spares,cell_area_um2,8351.09
balsas_mod_spares,core_area_um2,26283.9
balsas_mod_spares,die_area_um2,30427.5
balsas_mod_spares,excepted_endpoints,40
balsas_mod_spares,exceptions,11
balsas_mod_spares,hold_slack_ns,0.006956
balsas_mod_spares,max_delays_ns,0.7407
balsas_mod_spares,period_ns,0.7407
balsas_mod_spares,power_mw,89.6736
balsas_mod_spares,setup_slack_ns,0.037869
balsas_mod_spares,synth_cells,44602
balsas_mod_spares,timed_endpoints,52098
balsas_mod_spares,wire_length_um,398955
balsas_mod_spectrum,bench_cycles,322396
balsas_mod_spectrum,bench_samples_per_cycle,2
balsas_mod_spectrum,bench_sustained_end_ns,245084
balsas_mod_spectrum,bench_sustained_start_ns,6511.4
balsas_mod_spectrum,cell_area_um2,8222.2
balsas_mod_spectrum,core_area_um2,26283.9
balsas_mod_spectrum,die_area_um2,30427.5
balsas_mod_spectrum,excepted_endpoints,40
balsas_mod_spectrum,exceptions,11
balsas_mod_spectrum,hold_slack_ns,0.006956
balsas_mod_spectrum,max_delays_ns,0.7407
balsas_mod_spectrum,period_ns,0.7407
balsas_mod_spectrum,power_mw,89.6674
balsas_mod_spectrum,setup_slack_ns,0.037869
balsas_mod_spectrum,synth_cells,44602
balsas_mod_spectrum,timed_endpoints,52098
balsas_mod_spectrum,wire_length_um,397871
balsas_mod_toggle,bench_cycles,322396
balsas_mod_toggle,bench_samples_per_cycle,2
balsas_mod_toggle,bench_sustained_end_ns,245084
balsas_mod_toggle,bench_sustained_start_ns,6511.4
balsas_mod_toggle,cell_area_um2,8351.09
balsas_mod_toggle,core_area_um2,26283.9
balsas_mod_toggle,die_area_um2,30427.5
balsas_mod_toggle,excepted_endpoints,40
balsas_mod_toggle,exceptions,11
balsas_mod_toggle,hold_slack_ns,0.006796
balsas_mod_toggle,max_delays_ns,0.7407
balsas_mod_toggle,period_ns,0.7407
balsas_mod_toggle,power_mw,89.6797
balsas_mod_toggle,setup_slack_ns,0.037869
balsas_mod_toggle,synth_cells,44559
balsas_mod_toggle,timed_endpoints,52103
balsas_mod_toggle,wire_length_um,399480
