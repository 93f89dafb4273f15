name,figure,value
hollyford_bls,bench_deq_latency_cycles,4
hollyford_bls,bench_min_command_rate,0.5
hollyford_bls,bench_pass_cycles,10919
hollyford_bls,bench_walkers_credited,4
hollyford_bls,cell_area_um2,11381.6
hollyford_bls,core_area_um2,45689.8
hollyford_bls,die_area_um2,46637.3
hollyford_bls,excepted_endpoints,12323
hollyford_bls,exceptions,31
hollyford_bls,hold_slack_ns,0.006213
hollyford_bls,max_delays_ns,1.176
hollyford_bls,pass_bound,43676
hollyford_bls,period_ns,1.176
hollyford_bls,power_mw,52.6147
hollyford_bls,setup_slack_ns,0.000155
hollyford_bls,synth_cells,65754
hollyford_bls,timed_endpoints,90875
hollyford_bls,wire_length_um,732905
