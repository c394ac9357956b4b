name,figure,value
quendar_spe,bench_sweep_cycles,2065
quendar_spe,bench_window_end_ns,42320
quendar_spe,bench_window_start_ns,5940
quendar_spe,cell_area_um2,10898.3
quendar_spe,core_area_um2,49128.9
quendar_spe,die_area_um2,50347.5
quendar_spe,die_aspect,1.6
quendar_spe,excepted_endpoints,316
quendar_spe,exceptions,4
quendar_spe,hold_slack_ns,0.000942
quendar_spe,max_delays_ns,0.909
quendar_spe,period_ns,0.909
quendar_spe,power_mw,110.698
quendar_spe,setup_slack_ns,0.002304
quendar_spe,synth_cells,76706
quendar_spe,timed_endpoints,41281
quendar_spe,wire_length_um,853058
