name,figure,value
dmc_channel,bench_anylength_read_gbps,207.4
dmc_channel,bench_anylength_write_gbps,259.9
dmc_channel,bench_cycles,88548
dmc_channel,bench_read_bound_misses,1
dmc_channel,bench_read_gbps,251.4
dmc_channel,bench_write_gbps,251.1
dmc_channel,cell_area_um2,8918.43
dmc_channel,core_area_um2,10672
dmc_channel,die_area_um2,11320.9
dmc_channel,excepted_endpoints,12
dmc_channel,exceptions,8
dmc_channel,hold_slack_ns,0.010789
dmc_channel,max_delays_ns,0.952
dmc_channel,period_ns,0.952
dmc_channel,power_mw,9.08455
dmc_channel,setup_slack_ns,0.032518
dmc_channel,synth_cells,35714
dmc_channel,timed_endpoints,67490
dmc_channel,wire_length_um,356738
