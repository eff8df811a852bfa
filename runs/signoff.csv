name,figure,value
fch_port,bench_grant_latency_cycles,4
fch_port,bench_grants_per_kcycle,2000
fch_port,cell_area_um2,5704.56
fch_port,core_area_um2,10614.2
fch_port,die_area_um2,10614.2
fch_port,excepted_endpoints,0
fch_port,exceptions,6
fch_port,hold_slack_ns,0.009346
fch_port,period_ns,0.851
fch_port,power_mw,27.9132
fch_port,setup_slack_ns,0.002975
fch_port,synth_cells,36574
fch_port,timed_endpoints,37782
fch_port,wire_length_um,250553
fch_top,bench_cycles,2100
fch_top,bench_grants_per_kcycle,2000
fch_top,bench_steady_from_ns,193
fch_top,bench_steady_to_ns,1469
fch_top,cell_area_um2,11402.3
fch_top,core_area_um2,153329
fch_top,die_area_um2,154647
fch_top,excepted_endpoints,6
fch_top,exceptions,10
fch_top,hold_slack_ns,0.008055
fch_top,max_delays_ns,10.851
fch_top,period_ns,0.851
fch_top,power_mw,258.474
fch_top,setup_slack_ns,0.033857
fch_top,synth_cells,40858
fch_top,timed_endpoints,98796
fch_top,wire_length_um,1.3578e+06
