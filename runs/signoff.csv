name,figure,value
hollyford_bls,bench_deq_latency_cycles,4
hollyford_bls,bench_min_command_rate,0.5
hollyford_bls,bench_pass_cycles,10919
hollyford_bls,bench_walkers_credited,4
hollyford_bls,cell_area_um2,11897.1
hollyford_bls,core_area_um2,45689.8
hollyford_bls,die_area_um2,46637.3
hollyford_bls,excepted_endpoints,22205
hollyford_bls,exceptions,33
hollyford_bls,hold_slack_ns,0.005407
hollyford_bls,max_delays_ns,1.176
hollyford_bls,pass_bound,43676
hollyford_bls,period_ns,1.176
hollyford_bls,power_mw,52.1346
hollyford_bls,setup_slack_ns,0.002592
hollyford_bls,synth_cells,68841
hollyford_bls,timed_endpoints,94632
hollyford_bls,wire_length_um,760368
