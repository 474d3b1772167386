# ipm scan shift mode

# shift clocks
# The tester drives both clock ports at 25 MHz in phase, so transfers between them are timed
# as synchronous.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axil_clk}]

# pin window between the clocks
# The same 0.3 ns window as in functional mode, on top of the shift uncertainty.
# FLOW_CROSSING_MARGIN is the flow's extra hold margin, as in functional mode.
set crossing_margin [expr {[info exists ::env(FLOW_CROSSING_MARGIN)] ? $::env(FLOW_CROSSING_MARGIN) : 0.0}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup 1.5
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold [expr {0.35 + $crossing_margin}]
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup 1.5
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold [expr {0.35 + $crossing_margin}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Shift holds scan_en and test_mode high, so every clock gate is open, every scan flop loads
# its chain input and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# slew limit
# A tenth of the clk period keeps every net well inside the cells' characterised input range,
# which ends at 2.507 ns at the slow corner. The library's own limit is that end of the range,
# where the delay tables are sampled twice as sparsely as below 1.263 ns. The SRAM inputs keep
# their own 0.595 ns from their Liberty.
set_max_transition 0.87 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# budgets from the mean clock arrival, 40% of the shift period
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival axil_clk]
set outside 16.0

# scan chains
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $outside $core_scan
set_input_delay {*}$core_edge -min 0.0 $core_scan
set_output_delay {*}$core_edge -max $outside $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$register_edge -max $outside [get_ports {scan_in[7]}]
set_input_delay {*}$register_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_edge -max $outside [get_ports {scan_out[7]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[7]}]

# core domain ports
set core_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser m_axis_bev_tready}]
set core_outputs [get_ports {s_axis_pix_tready m_axis_bev_tdata[*] m_axis_bev_tvalid m_axis_bev_tlast m_axis_bev_tuser}]
set_input_delay {*}$core_edge -max $outside $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $outside $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$register_edge -max $outside $axil_inputs
set_input_delay {*}$register_edge -min 0.0 $axil_inputs
set_output_delay {*}$register_edge -max $outside $axil_outputs
set_output_delay {*}$register_edge -min 0.0 $axil_outputs

# asynchronous resets
# With the synchronizers bypassed each reset port reaches the reset pin of every flop in its
# domain. The input delays give them an arrival on their own clock, the bound of one shift
# period replaces the setup check, and the removal check is cut because the tester releases
# reset long before the first shift edge.
set_input_delay {*}$core_edge -max $outside [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_n]
set_input_delay {*}$register_edge -max $outside [get_ports axil_rst_n]
set_input_delay {*}$register_edge -min 0.0 [get_ports axil_rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
