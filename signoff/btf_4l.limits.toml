# Gislaved-BTF four-lane derivative sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size at four lanes is about 31,000 cells; ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 115 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# bus clock, 57.5 MHz, divided from the core clock outside the block
[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# samples from the ADC demux
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.5]

# excitation to the kicker-drive summer
[[timing.port]]
name = "exc_*"
modes = ["func"]
output_ns = [0.0, 3.9]

# drain link
[[timing.port]]
name = "drn_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# AXI4-Lite, against the bus clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# scan ports in both modes, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# sustained workload, samples per microsecond; the ring needs 300
[[goal]]
figure = "bench_msps"
min = 300

# excitation latency in core cycles, at most 8 and the same in every run
[[goal]]
figure = "bench_max_exc_latency_cycles"
max = 8

[[goal]]
figure = "exc_latency_spread_cycles"
value = "bench_max_exc_latency_cycles - bench_min_exc_latency_cycles"
max = 0

# outline fixed at the derivative's RTL freeze: 54% utilization at 1.6:1, die 2,475.84 x 1,557.36 um
[[goal]]
figure = "die_area_um2"
min = 3855700
max = 3855800
