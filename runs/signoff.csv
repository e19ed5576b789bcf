name,figure,value
grayling_mcrs,bench_cycles,14408
grayling_mcrs,bench_goodput_pct,100
grayling_mcrs,bench_latency_ns,17.328
grayling_mcrs,cell_area_um2,11943.5
grayling_mcrs,core_area_um2,41731.6
grayling_mcrs,die_area_um2,43622.3
grayling_mcrs,excepted_endpoints,506
grayling_mcrs,exceptions,43
grayling_mcrs,hold_slack_ns,0.011817
grayling_mcrs,max_delays_ns,0.5
grayling_mcrs,period_ns,0.7111
grayling_mcrs,power_mw,114.812
grayling_mcrs,setup_slack_ns,0.031223
grayling_mcrs,synth_cells,58022
grayling_mcrs,timed_endpoints,78252
grayling_mcrs,wire_length_um,673609
