# orxeq functional mode, times in ps and loads in fF

# Clocks
# lite_clk is clk divided by two at the chip's clock controller with rising edges aligned, so both are
# created on their ports and the crossings are timed by the normal relation with no exception.
create_clock -name clk -period 941.18 [get_ports clk]
create_clock -name lite_clk -period 1882.36 [get_ports lite_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan held off
# Functional mode keeps the scan enable and the reset bypass of the synchronizers inactive.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drive and load
# The block's Liberty views are written without the driver (orxeq_model.sdc sets model_view),
# because write_timing_model counts its delay into every arc.
if {![info exists ::model_view] || !$::model_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs
# The six SRAMs have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_128x64}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]

# Observation samples
set_input_delay {*}$core_outside -max 376 [get_ports {s_obs_tdata[*] s_obs_tvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_obs_tdata[*] s_obs_tvalid}]
set_output_delay {*}$core_outside -max 376 [get_ports s_obs_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_obs_tready]

# Reference samples
set_input_delay {*}$core_outside -max 470 [get_ports {s_ref_tdata[*] s_ref_tvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_ref_tdata[*] s_ref_tvalid}]
set_output_delay {*}$core_outside -max 470 [get_ports s_ref_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_ref_tready]

# Aligned pair stream
set_output_delay {*}$core_outside -max 423 [get_ports {m_out_tdata[*] m_out_tvalid m_out_tuser m_out_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_out_tdata[*] m_out_tvalid m_out_tuser m_out_tlast}]
set_input_delay {*}$core_outside -max 423 [get_ports m_out_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_out_tready]

# Capture sync bus
set_input_delay {*}$core_outside -max 470 [get_ports {sync_s_i[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {sync_s_i[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports {sync_n_o[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {sync_n_o[*]}]

# AXI4-Lite and interrupt
set lite_inputs [get_ports {s_lite_awaddr[*] s_lite_awvalid s_lite_wdata[*] s_lite_wstrb[*] s_lite_wvalid
  s_lite_bready s_lite_araddr[*] s_lite_arvalid s_lite_rready}]
set lite_outputs [get_ports {s_lite_awready s_lite_wready s_lite_bresp[*] s_lite_bvalid s_lite_arready
  s_lite_rdata[*] s_lite_rresp[*] s_lite_rvalid irq}]
set_input_delay {*}$lite_outside -max 940 $lite_inputs
set_input_delay {*}$lite_outside -min 0 $lite_inputs
set_output_delay {*}$lite_outside -max 940 $lite_outputs
set_output_delay {*}$lite_outside -min 0 $lite_outputs

# Scan ports, half the period of their chain's clock
set_input_delay {*}$core_outside -max 470.59 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set_output_delay {*}$core_outside -max 470.59 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$lite_outside -max 941.18 [get_ports {scan_in[7]}]
set_input_delay {*}$lite_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$lite_outside -max 941.18 [get_ports {scan_out[7]}]
set_output_delay {*}$lite_outside -min 0 [get_ports {scan_out[7]}]

# Resets
# rst_n and lite_rst_n are asserted asynchronously and reach only their synchronizers' first two
# flops, so each is bounded to one clk period instead of a budget and has no hold check.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$lite_outside 0 [get_ports lite_rst_n]
set_max_delay 940 -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
