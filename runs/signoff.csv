name,figure,value
waggan_rake,bench_batch_cycles,53850
waggan_rake,cell_area_um2,8971.28
waggan_rake,core_area_um2,40939.8
waggan_rake,die_area_um2,41871.5
waggan_rake,excepted_endpoints,217
waggan_rake,exceptions,11
waggan_rake,hold_slack_ns,0.007623
waggan_rake,max_delays_ns,0.868
waggan_rake,period_ns,0.868
waggan_rake,power_mw,110.39
waggan_rake,setup_slack_ns,0.014532
waggan_rake,synth_cells,52743
waggan_rake,timed_endpoints,46160
waggan_rake,wire_length_um,685800
waggan_rake_b0,bench_batch_cycles,53155
waggan_rake_b0,cell_area_um2,8971.28
waggan_rake_b0,core_area_um2,40939.8
waggan_rake_b0,die_area_um2,41871.5
waggan_rake_b0,excepted_endpoints,217
waggan_rake_b0,exceptions,11
waggan_rake_b0,hold_slack_ns,0.007077
waggan_rake_b0,max_delays_ns,0.868
waggan_rake_b0,period_ns,0.868
waggan_rake_b0,power_mw,110.569
waggan_rake_b0,setup_slack_ns,0.005407
waggan_rake_b0,synth_cells,52462
waggan_rake_b0,timed_endpoints,46184
waggan_rake_b0,wire_length_um,687843
