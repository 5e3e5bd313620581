# Gislaved-BTF implementation constraints

source $::env(BTF_ROOT)/constraints/btf_func.sdc

# Free the scan controls for implementation
# With scan_en and scan_mode timed, repair buffers the scan enable and reset bypass nets and hold repair sees the shift paths, while sign-off holds them by case analysis per mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Bound the scan controls at three core cycles in the flow
# Both are static in functional mode and toggle only at the 40 ns shift clock, where the shift constraints leave them 24 ns after the 16 ns input delay. Three cycles less the 3.478 ns port delay (22.6 ns) stay inside that budget, so repair no longer chases a 4,000-load tree against 8.695 ns. A maximum delay serves both domains alike and keeps their hold checks.
set_max_delay 26.085 -from [get_ports {scan_en scan_mode}]

# Bound the raw resets at three core cycles in the flow
# With scan_mode free, each raw reset also reaches every register of its domain through the synchronizer bypass. That path exists only in shift, where it is bounded at 40 ns, but here it would be timed at one functional period from the tree's mean arrival.
set_max_delay 26.085 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
