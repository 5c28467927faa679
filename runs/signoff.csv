name,figure,value
furling_lwc,bench_bytes_per_ns,127.2
furling_lwc,cell_area_um2,12101.1
furling_lwc,core_area_um2,23327.4
furling_lwc,die_area_um2,24033.1
furling_lwc,excepted_endpoints,35695
furling_lwc,exceptions,54
furling_lwc,hold_slack_ns,0.011174
furling_lwc,max_delays_ns,7.625
furling_lwc,period_ns,0.625
furling_lwc,power_mw,167.466
furling_lwc,setup_slack_ns,0.022783
furling_lwc,synth_cells,59478
furling_lwc,timed_endpoints,87069
furling_lwc,wire_length_um,760208
furling_lwc-eco,bench_bytes_per_ns,127.14
furling_lwc-eco,cell_area_um2,12230
furling_lwc-eco,core_area_um2,23914.3
furling_lwc-eco,die_area_um2,24628.7
furling_lwc-eco,excepted_endpoints,7247
furling_lwc-eco,exceptions,48
furling_lwc-eco,hold_slack_ns,0.009182
furling_lwc-eco,max_delays_ns,7.666
furling_lwc-eco,period_ns,0.66667
furling_lwc-eco,power_mw,166.266
furling_lwc-eco,setup_slack_ns,0.02463
furling_lwc-eco,synth_cells,59415
furling_lwc-eco,timed_endpoints,86659
furling_lwc-eco,wire_length_um,792151
