name,figure,value
hollyford_bls,bench_deq_latency_cycles,4
hollyford_bls,bench_min_command_rate,0.5
hollyford_bls,bench_pass_cycles,10909
hollyford_bls,bench_walkers_credited,4
hollyford_bls,cell_area_um2,11791
hollyford_bls,core_area_um2,45689.8
hollyford_bls,die_area_um2,46637.3
hollyford_bls,excepted_endpoints,22207
hollyford_bls,exceptions,33
hollyford_bls,hold_slack_ns,0.005837
hollyford_bls,max_delays_ns,1.176
hollyford_bls,pass_bound,43636
hollyford_bls,period_ns,1.176
hollyford_bls,power_mw,52.0746
hollyford_bls,setup_slack_ns,0.007541
hollyford_bls,synth_cells,68414
hollyford_bls,timed_endpoints,94689
hollyford_bls,wire_length_um,758969
