name,figure,value
fch_port,bench_grant_latency_cycles,4
fch_port,bench_grants_per_kcycle,2000
fch_port,cell_area_um2,5724.57
fch_port,core_area_um2,10614.2
fch_port,die_area_um2,10614.2
fch_port,excepted_endpoints,0
fch_port,exceptions,6
fch_port,hold_slack_ns,0.008773
fch_port,period_ns,0.851
fch_port,power_mw,28.0983
fch_port,setup_slack_ns,0.024561
fch_port,synth_cells,36573
fch_port,timed_endpoints,37782
fch_port,wire_length_um,249406
