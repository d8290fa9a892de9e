name,figure,value
pimc_branch,bench_cycles,43659
pimc_branch,bench_latency_spread_cycles,0.1
pimc_branch,bench_release_latency_cycles,5
pimc_branch,bench_sample_interval_cycles,4
pimc_branch,cell_area_um2,661024
pimc_branch,core_area_um2,1.4897e+06
pimc_branch,die_area_um2,1.51602e+06
pimc_branch,excepted_endpoints,256
pimc_branch,exceptions,16
pimc_branch,hold_slack_ns,0.027789
pimc_branch,max_delays_ns,5
pimc_branch,period_ns,7.2338
pimc_branch,power_mw,42.657
pimc_branch,setup_slack_ns,0.072611
pimc_branch,synth_cells,31960
pimc_branch,timed_endpoints,20968
pimc_branch,wire_length_um,2.0147e+06
pimc_top,bench_cycles,43659
pimc_top,bench_latency_spread_cycles,0.1
pimc_top,bench_release_latency_cycles,5
pimc_top,bench_sample_interval_cycles,4
pimc_top,cell_area_um2,274580
pimc_top,core_area_um2,7.79753e+06
pimc_top,die_area_um2,7.84535e+06
pimc_top,excepted_endpoints,40
pimc_top,exceptions,12
pimc_top,hold_slack_ns,0.0298
pimc_top,max_delays_ns,5
pimc_top,period_ns,7.2338
pimc_top,power_mw,181.344
pimc_top,setup_slack_ns,0.04388
pimc_top,synth_cells,12645
pimc_top,timed_endpoints,8066
pimc_top,wire_length_um,1.68921e+06
