name,figure,value
duckweed_chip,bench_cycles_per_sample,7.2996
duckweed_chip,bench_search_cycles,1293
duckweed_chip,cell_area_um2,998677
duckweed_chip,core_area_um2,4.15145e+06
duckweed_chip,die_area_um2,7.84e+06
duckweed_chip,excepted_endpoints,13722
duckweed_chip,exceptions,21
duckweed_chip,hold_slack_ns,0.061022
duckweed_chip,max_delays_ns,127.02
duckweed_chip,period_ns,8.51
duckweed_chip,power_mw,57.4747
duckweed_chip,setup_slack_ns,0.495621
duckweed_chip,synth_cells,56579
duckweed_chip,timed_endpoints,39963
duckweed_chip,wire_length_um,3.74317e+06
