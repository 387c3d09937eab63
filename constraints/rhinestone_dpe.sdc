# rhinestone_dpe timing, in ps and fF

# The flow reads this file alone, with scan_en and scan_mode left free so that
# shift paths get hold repair. The mode files func.sdc and shift.sdc set case
# analysis and source it.
if {![info exists scan_shift]} {
    set scan_shift 0
}

# Clocks
if {$scan_shift} {
    set core_period 10000
    set axil_period 10000
} else {
    set core_period 1000
    set axil_period 2000
}
create_clock -name clk -period $core_period [get_ports clk]

# The SoC divides clk by two for s_axil_aclk, with every rising edge aligned
# to one of clk at the pins. The clocks are related, and paths between them
# are ordinary single-cycle paths of one core period.
create_clock -name axil_clk -period $axil_period [get_ports s_axil_aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical Liberty view only, so their own delays
# get 10% each way instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. Before the
# clock tree this gives plain -clock options.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# The tester gives every port 30% of its period in shift.
proc port_budget {functional period} {
    if {$::scan_shift} {
        return [expr {0.3 * $period}]
    }
    return $functional
}

# Pixel stream
set pixel_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast}]
set pixel_budget [port_budget 450 $core_period]
set_input_delay {*}$core_outside -max $pixel_budget $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max $pixel_budget [get_ports s_axis_pix_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_pix_tready]

# Depth stream
set depth_outputs [get_ports {m_axis_depth_tdata[*] m_axis_depth_tvalid m_axis_depth_tlast}]
set depth_budget [port_budget 400 $core_period]
set_output_delay {*}$core_outside -max $depth_budget $depth_outputs
set_output_delay {*}$core_outside -min 0 $depth_outputs
set_input_delay {*}$core_outside -max $depth_budget [get_ports m_axis_depth_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_depth_tready]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                            s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set axil_budget [port_budget 900 $axil_period]
set_input_delay {*}$axil_outside -max $axil_budget $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max $axil_budget $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# Feature bus
set feature_inputs [get_ports {feat_in_data[*] feat_in_valid feat_in_sideband[*]}]
set feature_outputs [get_ports {feat_out_data[*] feat_out_valid feat_out_sideband[*]}]
set feature_budget [port_budget 550 $core_period]
set_input_delay {*}$core_outside -max $feature_budget $feature_inputs
set_input_delay {*}$core_outside -min 0 $feature_inputs
set_output_delay {*}$core_outside -max $feature_budget $feature_outputs
set_output_delay {*}$core_outside -min 0 $feature_outputs

# Scan chains
# Chains 0 to 13 shift on clk and chains 14 and 15 on axil_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set axil_scan_in [get_ports {scan_in[14] scan_in[15]}]
set axil_scan_out [get_ports {scan_out[14] scan_out[15]}]
set core_scan_budget [expr {0.3 * $core_period}]
set axil_scan_budget [expr {0.3 * $axil_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axil_outside -max $axil_scan_budget $axil_scan_in
set_input_delay {*}$axil_outside -min 0 $axil_scan_in
set_output_delay {*}$axil_outside -max $axil_scan_budget $axil_scan_out
set_output_delay {*}$axil_outside -min 0 $axil_scan_out

# Scan controls
# scan_en and scan_mode reach registers and clock gates of both domains.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max $core_scan_budget $scan_controls
set_input_delay {*}$core_outside -min 0 $scan_controls
set_input_delay {*}$axil_outside -max $axil_scan_budget -add_delay $scan_controls
set_input_delay {*}$axil_outside -min 0 -add_delay $scan_controls

# Resets
set reset_ports [get_ports {rst_n s_axil_aresetn}]

# rst_n and s_axil_aresetn are asynchronous to both clocks. They reach the
# synchronizers' clear pins, and in scan mode every register through the
# bypass, so we bound them to one core period with no clock latency instead
# of giving them an input delay.
set_max_delay -ignore_clock_latency $core_period -from $reset_ports

# An asynchronous pin has no hold or removal relation to either clock.
set_false_path -hold -from $reset_ports
