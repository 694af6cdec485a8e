name,figure,value
hrpd,bench_forward_latency_cycles,17
hrpd,bench_forward_samples_per_cycle,1
hrpd,bench_iteration_cycles,4416
hrpd,cell_area_um2,11992.9
hrpd,core_area_um2,29655.9
hrpd,die_area_um2,30449.6
hrpd,excepted_endpoints,5052
hrpd,exceptions,10
hrpd,forward_latency_spread,0
hrpd,hold_slack_ns,0.006936
hrpd,max_delays_ns,11
hrpd,period_ns,1
hrpd,power_mw,53.8795
hrpd,setup_slack_ns,0.011418
hrpd,synth_cells,79472
hrpd,timed_endpoints,35457
hrpd,wire_length_um,406819
