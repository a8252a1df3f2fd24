name,figure,value
dmc_channel,bench_anylength_read_gbps,205.5
dmc_channel,bench_anylength_write_gbps,260
dmc_channel,bench_cycles,88611
dmc_channel,bench_read_bound_misses,2
dmc_channel,bench_read_gbps,256.3
dmc_channel,bench_write_gbps,256.9
dmc_channel,cell_area_um2,8903.47
dmc_channel,core_area_um2,10712.4
dmc_channel,die_area_um2,11363.4
dmc_channel,excepted_endpoints,12
dmc_channel,exceptions,8
dmc_channel,hold_slack_ns,0.0069
dmc_channel,max_delays_ns,0.952
dmc_channel,period_ns,0.952
dmc_channel,power_mw,8.77769
dmc_channel,setup_slack_ns,0.042632
dmc_channel,synth_cells,35956
dmc_channel,timed_endpoints,67494
dmc_channel,wire_length_um,376155
geelbek_dmc,bench_anylength_read_gbps,205.5
geelbek_dmc,bench_anylength_write_gbps,260
geelbek_dmc,bench_cycles,88611
geelbek_dmc,bench_read_bound_misses,2
geelbek_dmc,bench_read_gbps,256.3
geelbek_dmc,bench_write_gbps,256.9
geelbek_dmc,cell_area_um2,27829.2
geelbek_dmc,core_area_um2,193275
geelbek_dmc,die_area_um2,197119
geelbek_dmc,excepted_endpoints,244
geelbek_dmc,exceptions,19
geelbek_dmc,hold_slack_ns,0.005684
geelbek_dmc,max_delays_ns,0.952
geelbek_dmc,period_ns,0.952
geelbek_dmc,power_mw,399.963
geelbek_dmc,setup_slack_ns,0.006146
geelbek_dmc,synth_cells,98470
geelbek_dmc,timed_endpoints,162167
geelbek_dmc,wire_length_um,2.47058e+06
