// Gates of the sequencer, with the flop counts at three lanes

`define GATE(name, flops, open, gate, registers) \
  bind orxeq_sequencer gate_check #(.FLOPS(flops), .BITS($bits(registers))) name ( \
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .load(open), .gclk(gate.gclk), .bank(registers));

`GATE(tau_check, 26, tau_load, u_tau_gate, {tau})
`GATE(freq_check, 32, freq_load, u_freq_gate, {freq})
`GATE(taps_check, 192, taps_load, u_taps_gate, {taps})
`GATE(save_check, 298, save_load, u_save_gate, ({saved_tau, saved_freq, saved_taps, previous_residual}))
`GATE(job_stamp_check, 39, take_pair, u_job_stamp_gate, ({job_timestamp, job_frame}))
`GATE(sweep_residual_check, 48, res_valid && res_kind == 2'd1, u_sweep_residual_gate, {sweep_residual})
`GATE(out_residual_check, 48, res_valid && res_kind == 2'd2, u_out_residual_gate, {out_residual})
`GATE(compare_check, 54, compare_window_check.open, u_compare_gate,
      ({limit_low, limit_high, high_greater, high_equal, low_greater, residual_rose}))
`GATE(top_check, 38, read_valid, u_top_gate, ({top_job, top_segment, top_re, top_im}))
`GATE(part_check, 104, top_valid, u_part_gate, ({part_job, part_segment, re_high, re_low, im_high, im_low}))
`GATE(square_check, 70, part_valid, u_square_gate, ({square_job, square_segment, re_square, im_square}))
`GATE(segment_check, 38, square_valid, u_segment_gate, ({segment_job, segment_index, segment_metric}))
`GATE(lag_check, 38, segment_valid, u_lag_gate, ({lag_metric, lag_job}))
`GATE(zero_check, 34, lag_valid && lag_job == 4'd8, u_zero_gate, {zero_metric})

// The result gate's reset input is tied off, so the bank is checked through reset as well. results_load can still
// be high at the first reset edge, where the gate must stay closed.
bind orxeq_sequencer gate_check #(.FLOPS(408), .BITS($bits({res_delay, res_freq, res_taps, res_residual,
    res_out_residual, res_iterations, res_lag_moves, res_pivots, res_flags, res_timestamp, res_frame}))) results_check (
  .clk(clk), .rst_n(1'b1), .scan_en(scan_en), .load(results_load && rst_n), .gclk(u_results_gate.gclk),
  .bank({res_delay, res_freq, res_taps, res_residual, res_out_residual, res_iterations, res_lag_moves, res_pivots,
         res_flags, res_timestamp, res_frame}));

// A request that starts a capture into pair p shows as capture_start with capture_pair = p one cycle later.
bind orxeq_sequencer gate_check #(.FLOPS(39), .BITS($bits({pair_timestamp[0], pair_frame[0]})), .LATE(1))
  stamp_0_check (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .load(capture_start && !capture_pair),
                 .gclk(g_stamp[0].u_gate.gclk), .bank({pair_timestamp[0], pair_frame[0]}));
bind orxeq_sequencer gate_check #(.FLOPS(39), .BITS($bits({pair_timestamp[1], pair_frame[1]})), .LATE(1))
  stamp_1_check (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .load(capture_start && capture_pair),
                 .gclk(g_stamp[1].u_gate.gclk), .bank({pair_timestamp[1], pair_frame[1]}));

bind orxeq_sequencer compare_window_model compare_window_check (
  .clk(clk), .rst_n(rst_n), .open(),
  .trigger((res_valid && res_kind == 2'd1) || save_load || take_pair || state == DECIDE));
`undef GATE
