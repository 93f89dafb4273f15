name,figure,value
hollyford_bls,bench_deq_latency_cycles,4
hollyford_bls,bench_min_command_rate,0.5
hollyford_bls,bench_pass_cycles,10909
hollyford_bls,bench_walkers_credited,4
hollyford_bls,cell_area_um2,11539.3
hollyford_bls,core_area_um2,45689.8
hollyford_bls,die_area_um2,46637.3
hollyford_bls,excepted_endpoints,19131
hollyford_bls,exceptions,33
hollyford_bls,hold_slack_ns,0.005913
hollyford_bls,max_delays_ns,1.176
hollyford_bls,pass_bound,43636
hollyford_bls,period_ns,1.176
hollyford_bls,power_mw,54.1013
hollyford_bls,setup_slack_ns,0.015943
hollyford_bls,synth_cells,65674
hollyford_bls,timed_endpoints,91111
hollyford_bls,wire_length_um,734746
