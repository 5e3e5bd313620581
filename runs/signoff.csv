name,figure,value
btf,bench_exc_latency_cycles,8
btf,bench_msps,343.9
btf,cell_area_um2,730557
btf,core_area_um2,2.91354e+06
btf,die_area_um2,2.99017e+06
btf,exc_latency_spread_cycles,0
btf,excepted_endpoints,6198
btf,exceptions,10
btf,hold_slack_ns,0.049746
btf,max_delays_ns,66.085
btf,period_ns,8.695
btf,power_mw,50.7105
btf,setup_slack_ns,0.258412
btf,synth_cells,45678
btf,timed_endpoints,24852
btf,wire_length_um,2.04089e+06
