# orxeq scan shift, both clock pins at 200 MHz, times in ps and loads in fF

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name lite_clk -period 5000 [get_ports lite_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift held on
# scan_en selects the scan inputs of every flop and opens every clock gate, and scan_mode passes
# both reset pins straight through their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with scan_en held at the
# port every register behind a clock gate is untimed there. Sign-off times those registers itself,
# and it needs the port held, because scan_en has no port buffer and its buffer chain to the gates
# takes longer than the half period that the port's budget leaves. The hand-off's shift file
# (scan_en_at_flops) holds the SE pins of the scan flops instead, so that the gates follow the port
# and pass the clock in any timer.
if {[info exists ::scan_en_at_flops] && $::scan_en_at_flops} {
  # scan flops only
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
  # Setup from scan_en is cut, because scan_en does not change during shift. Its hold stays timed.
  set_false_path -setup -from [get_ports scan_en]
} else {
  # at the port, for sign-off
  set_case_analysis 1 [get_ports scan_en]
}

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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

# Core clock ports
# The tester drives rst_n like any other input while scan_mode passes it through, so it is timed
# as a synchronous input here.
set core_inputs [get_ports {s_ref_tdata[*] s_ref_tvalid s_obs_tdata[*] s_obs_tvalid m_out_tready sync_s_i[*] rst_n scan_en scan_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_ref_tready s_obs_tready m_out_tdata[*] m_out_tvalid m_out_tuser m_out_tlast
  sync_n_o[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Lite clock ports
set lite_inputs [get_ports {s_lite_awaddr[*] s_lite_awvalid s_lite_wdata[*] s_lite_wstrb[*] s_lite_wvalid
  s_lite_bready s_lite_araddr[*] s_lite_arvalid s_lite_rready lite_rst_n scan_in[7]}]
set lite_outputs [get_ports {s_lite_awready s_lite_wready s_lite_bresp[*] s_lite_bvalid s_lite_arready
  s_lite_rdata[*] s_lite_rresp[*] s_lite_rvalid irq scan_out[7]}]
set_input_delay {*}$lite_outside -max 2500 $lite_inputs
set_input_delay {*}$lite_outside -min 0 $lite_inputs
set_output_delay {*}$lite_outside -max 2500 $lite_outputs
set_output_delay {*}$lite_outside -min 0 $lite_outputs

# Synchronizer release flops
# In scan mode each synchronizer passes its pin straight to its output, and the aligning flops behind
# the release pair take SI, so the release flops drive nothing that is used. Their removal check
# against the pin is cut here only; recovery stays timed.
set_false_path -hold -to [get_pins {u_core_reset_sync/release_*/RESETN u_lite_reset_sync/release_*/RESETN}]
