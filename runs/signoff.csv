name,figure,value
btf,bench_exc_latency_cycles,8
btf,bench_msps,343.9
btf,cell_area_um2,776846
btf,core_area_um2,2.91354e+06
btf,die_area_um2,2.99017e+06
btf,exc_latency_spread_cycles,0
btf,excepted_endpoints,7296
btf,exceptions,10
btf,hold_slack_ns,0.06068
btf,max_delays_ns,66.085
btf,period_ns,8.695
btf,power_mw,54.5879
btf,setup_slack_ns,0.139572
btf,synth_cells,46899
btf,timed_endpoints,28305
btf,wire_length_um,2.1614e+06
btf-4l,bench_exc_latency_cycles,8
btf-4l,bench_msps,458.1
btf-4l,cell_area_um2,973522
btf-4l,core_area_um2,3.76868e+06
btf-4l,die_area_um2,3.85577e+06
btf-4l,exc_latency_spread_cycles,0
btf-4l,excepted_endpoints,8914
btf-4l,exceptions,10
btf-4l,hold_slack_ns,0.050886
btf-4l,max_delays_ns,66.085
btf-4l,period_ns,8.695
btf-4l,power_mw,71.0413
btf-4l,setup_slack_ns,0.072038
btf-4l,synth_cells,58513
btf-4l,timed_endpoints,35118
btf-4l,wire_length_um,2.80677e+06
btf-a1,bench_exc_latency_cycles,8
btf-a1,bench_msps,343.9
btf-a1,cell_area_um2,776846
btf-a1,core_area_um2,2.91354e+06
btf-a1,die_area_um2,2.99017e+06
btf-a1,exc_latency_spread_cycles,0
btf-a1,excepted_endpoints,7292
btf-a1,exceptions,10
btf-a1,hold_slack_ns,0.018672
btf-a1,max_delays_ns,66.085
btf-a1,period_ns,8.695
btf-a1,power_mw,54.5908
btf-a1,setup_slack_ns,0.139574
btf-a1,synth_cells,46978
btf-a1,timed_endpoints,28307
btf-a1,wire_length_um,2.16631e+06
btf-lp,bench_exc_latency_cycles,8
btf-lp,bench_msps,343.9
btf-lp,cell_area_um2,758568
btf-lp,core_area_um2,2.91354e+06
btf-lp,die_area_um2,2.99017e+06
btf-lp,exc_latency_spread_cycles,0
btf-lp,excepted_endpoints,7164
btf-lp,exceptions,10
btf-lp,hold_slack_ns,0.048706
btf-lp,max_delays_ns,66.085
btf-lp,period_ns,8.695
btf-lp,power_mw,47.829
btf-lp,setup_slack_ns,0.115279
btf-lp,synth_cells,45908
btf-lp,timed_endpoints,28048
btf-lp,wire_length_um,2.14093e+06
