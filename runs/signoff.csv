name,figure,value
grayling_mcrs,bench_cycles,14408
grayling_mcrs,bench_goodput_pct,100
grayling_mcrs,bench_latency_ns,17.459
grayling_mcrs,cell_area_um2,13712.8
grayling_mcrs,core_area_um2,44587
grayling_mcrs,die_area_um2,46540.7
grayling_mcrs,excepted_endpoints,360
grayling_mcrs,exceptions,41
grayling_mcrs,hold_slack_ns,0.012608
grayling_mcrs,max_delays_ns,0.5
grayling_mcrs,period_ns,0.7111
grayling_mcrs,power_mw,116.481
grayling_mcrs,setup_slack_ns,0.037292
grayling_mcrs,synth_cells,65219
grayling_mcrs,timed_endpoints,112358
grayling_mcrs,wire_length_um,761546
grayling_mcrs_eco,bench_cycles,14408
grayling_mcrs_eco,bench_goodput_pct,100
grayling_mcrs_eco,bench_latency_ns,17.459
grayling_mcrs_eco,cell_area_um2,13818.9
grayling_mcrs_eco,core_area_um2,44587
grayling_mcrs_eco,die_area_um2,46540.7
grayling_mcrs_eco,excepted_endpoints,360
grayling_mcrs_eco,exceptions,41
grayling_mcrs_eco,hold_slack_ns,0.01231
grayling_mcrs_eco,max_delays_ns,0.5
grayling_mcrs_eco,period_ns,0.7111
grayling_mcrs_eco,power_mw,116.79
grayling_mcrs_eco,setup_slack_ns,0.037324
grayling_mcrs_eco,synth_cells,65579
grayling_mcrs_eco,timed_endpoints,112948
grayling_mcrs_eco,wire_length_um,771327
grayling_mcrs_fast,bench_cycles,16006
grayling_mcrs_fast,bench_goodput_pct,100
grayling_mcrs_fast,bench_latency_ns,15.784
grayling_mcrs_fast,cell_area_um2,14084.9
grayling_mcrs_fast,core_area_um2,45072
grayling_mcrs_fast,die_area_um2,47036.2
grayling_mcrs_fast,excepted_endpoints,360
grayling_mcrs_fast,exceptions,41
grayling_mcrs_fast,hold_slack_ns,0.010568
grayling_mcrs_fast,max_delays_ns,0.5
grayling_mcrs_fast,period_ns,0.64
grayling_mcrs_fast,power_mw,126.484
grayling_mcrs_fast,setup_slack_ns,0.045191
grayling_mcrs_fast,synth_cells,67056
grayling_mcrs_fast,timed_endpoints,91362
grayling_mcrs_fast,wire_length_um,788938
grayling_mcrs_metal,bench_cycles,16006
grayling_mcrs_metal,bench_goodput_pct,100
grayling_mcrs_metal,bench_latency_ns,15.784
grayling_mcrs_metal,cell_area_um2,13942.9
grayling_mcrs_metal,core_area_um2,45072
grayling_mcrs_metal,die_area_um2,47036.2
grayling_mcrs_metal,excepted_endpoints,360
grayling_mcrs_metal,exceptions,41
grayling_mcrs_metal,hold_slack_ns,0.01494
grayling_mcrs_metal,max_delays_ns,0.5
grayling_mcrs_metal,period_ns,0.64
grayling_mcrs_metal,power_mw,126.192
grayling_mcrs_metal,setup_slack_ns,0.044961
grayling_mcrs_metal,synth_cells,66653
grayling_mcrs_metal,timed_endpoints,91104
grayling_mcrs_metal,wire_length_um,765451
