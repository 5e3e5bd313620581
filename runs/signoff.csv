name,figure,value
btf,bench_exc_latency_cycles,8
btf,bench_msps,343.9
btf,exc_latency_spread_cycles,0
btf-a1,bench_exc_latency_cycles,8
btf-a1,bench_msps,343.9
btf-a1,exc_latency_spread_cycles,0
