# Gislaved-BTF scan shift mode

# Core clock at the tester's shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Bus clock at the same shift rate
create_clock -name axi_aclk -period 40.0 [get_ports axi_aclk]
set_clock_uncertainty -setup 0.26 [get_clocks axi_aclk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_aclk]

# Inter-clock allowance of 0.20 ns on top of the clock uncertainty, both directions.
# The two clock ports may differ by 0.20 ns in shift as in functional mode.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_aclk] -setup 0.46
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_aclk] -hold 0.25
set_clock_uncertainty -from [get_clocks axi_aclk] -to [get_clocks clk] -setup 0.46
set_clock_uncertainty -from [get_clocks axi_aclk] -to [get_clocks clk] -hold 0.25

# Hold the block in shift
# scan_en high selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# scan_mode high bypasses both reset synchronizers, so the tester owns every reset pin.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival axi_aclk]

# Core-side ports, 40% of the shift period
set core_inputs [get_ports {adc_valid adc_turn adc_data[*] drn_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] rst_n}]
set core_outputs [get_ports {exc_valid exc_data[*] drn_valid drn_last drn_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Bus-side ports, 40% of the shift period
set bus_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready scan_in[7] axi_aresetn}]
set bus_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid scan_out[7]}]
set_input_delay {*}$bus -max 16.0 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 16.0 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

# Bound each raw reset to one shift period, measured without clock latency.
# With scan_mode high each reset reaches every register of its domain directly, and the tester releases it between shift bursts.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports axi_aresetn]
# Drop the hold checks of the raw resets.
# The tester changes the resets only while both clocks are stopped.
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
