# ipm functional mode

# core clock
create_clock -name clk -period 8.6956 [get_ports clk]
set_clock_uncertainty -setup 0.2609 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register clock
# The chip divides clk by two and delivers the result on its own port, edge-aligned with clk.
# Declaring it a generated clock of clk times the crossing as a synchronous one.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]
set_clock_uncertainty -setup 0.5218 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# pin window between the clocks
# The chip may deliver axil_clk up to 0.3 ns before or after clk at any corner, so every transfer
# between the clocks carries 0.3 ns on top of its capture clock's uncertainty. Uncertainty between
# the two clocks reaches those transfers alone. Source latency on axil_clk would also reach the
# AXI4-Lite port budgets, which count from the same clock at both ends.
#
# Repaired to the flow's hold margin of 0.05 ns, these transfers kept only 0.020 ns at the fast
# corner once routed in detail (ipm-c8 with the window added), so the flow sets
# FLOW_CROSSING_MARGIN to repair them further. Sign-off reads 0.
set crossing_margin [expr {[info exists ::env(FLOW_CROSSING_MARGIN)] ? $::env(FLOW_CROSSING_MARGIN) : 0.0}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup 0.8218
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold [expr {0.35 + $crossing_margin}]
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup 0.5609
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold [expr {0.35 + $crossing_margin}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# The chip holds scan_en and test_mode low in functional mode, so every clock gate follows its
# enable and both reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival axil_clk]

# flow margin on input budgets
# The flow's sessions load the slow and fast corners together, and at_mean_arrival then takes
# the register nearest the mean at both; sign-off loads one corner at a time and takes the one
# nearest that corner's mean. On ipm-c7 the flow's reference arrived 0.183 ns before sign-off's
# at the slow corner, so the flow timed every input 0.183 ns short. The ECO sets
# FLOW_INPUT_MARGIN to add that much to the inputs' -max delays; sign-off reads 0.
set input_margin [expr {[info exists ::env(FLOW_INPUT_MARGIN)] ? $::env(FLOW_INPUT_MARGIN) : 0.0}]

# pixel stream
set pixel_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser}]
set_input_delay {*}$core_edge -max [expr {3.5 + $input_margin}] $pixel_inputs
set_input_delay {*}$core_edge -min 0.0 $pixel_inputs
set_output_delay {*}$core_edge -max 3.5 [get_ports s_axis_pix_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_axis_pix_tready]

# BEV stream
set bev_outputs [get_ports {m_axis_bev_tdata[*] m_axis_bev_tvalid m_axis_bev_tlast m_axis_bev_tuser}]
set_output_delay {*}$core_edge -max 4.3 $bev_outputs
set_output_delay {*}$core_edge -min 0.0 $bev_outputs
set_input_delay {*}$core_edge -max [expr {4.3 + $input_margin}] [get_ports m_axis_bev_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports m_axis_bev_tready]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$register_edge -max [expr {7.8 + $input_margin}] $axil_inputs
set_input_delay {*}$register_edge -min 0.0 $axil_inputs
set_output_delay {*}$register_edge -max 7.8 $axil_outputs
set_output_delay {*}$register_edge -min 0.0 $axil_outputs

# scan ports
# Chains 0 to 6 shift on clk and chain 7 on axil_clk. They carry the default port budget here,
# where scan_en keeps every chain out of the capture path.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max [expr {3.5 + $input_margin}] $core_scan
set_input_delay {*}$core_edge -min 0.0 $core_scan
set_output_delay {*}$core_edge -max 3.5 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$register_edge -max [expr {3.5 + $input_margin}] [get_ports {scan_in[7]}]
set_input_delay {*}$register_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_edge -max 3.5 [get_ports {scan_out[7]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[7]}]

# asynchronous resets
# rst_n and axil_rst_n are asserted asynchronously and released through two-flop synchronizers
# in their own domain. The input delays give them an arrival on that domain's clock, so that
# every synchronizer input counts as constrained. The bound of one period then replaces the
# setup check, and the hold and removal checks are cut because the synchronizers own the release.
set_input_delay {*}$core_edge -max [expr {3.5 + $input_margin}] [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_n]
set_input_delay {*}$register_edge -max [expr {3.5 + $input_margin}] [get_ports axil_rst_n]
set_input_delay {*}$register_edge -min 0.0 [get_ports axil_rst_n]
set_max_delay 8.6956 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 17.3912 -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
