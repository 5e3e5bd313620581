name,figure,value
btf,bench_exc_latency_cycles,8
btf,bench_msps,343.9
btf,cell_area_um2,750205
btf,core_area_um2,2.91354e+06
btf,die_area_um2,2.99017e+06
btf,exc_latency_spread_cycles,0
btf,excepted_endpoints,6310
btf,exceptions,10
btf,hold_slack_ns,0.063793
btf,max_delays_ns,66.085
btf,period_ns,8.695
btf,power_mw,53.5489
btf,setup_slack_ns,0.128579
btf,synth_cells,45678
btf,timed_endpoints,25326
btf,wire_length_um,2.09617e+06
