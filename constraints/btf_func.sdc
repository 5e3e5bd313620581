# Gislaved-BTF functional mode

# Core clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Bus clock, clk divided by 2 outside the block with rising edges aligned
create_clock -name axi_aclk -period 17.39 [get_ports axi_aclk]
set_clock_uncertainty -setup 0.26 [get_clocks axi_aclk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_aclk]

# Inter-clock allowance of 0.20 ns on top of the clock uncertainty, both directions.
# The chip only guarantees that clk and axi_aclk reach the macro's ports within 0.20 ns of each other.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_aclk] -setup 0.46
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_aclk] -hold 0.25
set_clock_uncertainty -from [get_clocks axi_aclk] -to [get_clocks clk] -setup 0.46
set_clock_uncertainty -from [get_clocks axi_aclk] -to [get_clocks clk] -hold 0.25

# Hold scan off in functional mode
# scan_en low selects the functional D input of every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
# scan_mode low routes both resets through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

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

# Samples from the ADC demux
set adc_inputs [get_ports {adc_valid adc_turn adc_data[*]}]
set_input_delay {*}$core -max 3.5 $adc_inputs
set_input_delay {*}$core -min 0.0 $adc_inputs

# Excitation to the kicker-drive summer
set exc_outputs [get_ports {exc_valid exc_data[*]}]
set_output_delay {*}$core -max 3.9 $exc_outputs
set_output_delay {*}$core -min 0.0 $exc_outputs

# Drain link
set drn_inputs [get_ports drn_ready]
set drn_outputs [get_ports {drn_valid drn_last drn_data[*]}]
set_input_delay {*}$core -max 4.3 $drn_inputs
set_input_delay {*}$core -min 0.0 $drn_inputs
set_output_delay {*}$core -max 4.3 $drn_outputs
set_output_delay {*}$core -min 0.0 $drn_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$bus -max 8.7 $axi_inputs
set_input_delay {*}$bus -min 0.0 $axi_inputs
set_output_delay {*}$bus -max 8.7 $axi_outputs
set_output_delay {*}$bus -min 0.0 $axi_outputs

# Scan ports, 40% of the chain's clock period
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3.478 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 3.478 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$bus -max 6.956 [get_ports scan_in[7]]
set_input_delay {*}$bus -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$bus -max 6.956 [get_ports scan_out[7]]
set_output_delay {*}$bus -min 0.0 [get_ports scan_out[7]]

# Resets, 40% of their own clock's period
set_input_delay {*}$core -max 3.478 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$bus -max 6.956 [get_ports axi_aresetn]
set_input_delay {*}$bus -min 0.0 [get_ports axi_aresetn]

# Bound each raw reset to one period of its clock, measured without clock latency.
# Both resets are asynchronous at the port and reach only the first stage of their own synchronizer, which absorbs a change near an edge.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 17.39 -ignore_clock_latency -from [get_ports axi_aresetn]
# Drop the hold checks of the raw resets.
# They change asynchronously to both clocks by design, and the synchronizers, not STA, decide which edge sees the change.
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
