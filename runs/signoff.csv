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
