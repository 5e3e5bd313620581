name,figure,value
btf,bench_exc_latency_cycles,8
btf,bench_msps,343.9
btf,cell_area_um2,738735
btf,core_area_um2,2.91354e+06
btf,die_area_um2,2.99017e+06
btf,exc_latency_spread_cycles,0
btf,excepted_endpoints,6198
btf,exceptions,10
btf,hold_slack_ns,0.054036
btf,max_delays_ns,66.085
btf,period_ns,8.695
btf,power_mw,52.3381
btf,setup_slack_ns,0.152498
btf,synth_cells,45678
btf,timed_endpoints,25104
btf,wire_length_um,2.06695e+06
