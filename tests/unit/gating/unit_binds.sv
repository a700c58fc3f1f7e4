// Gates of the capture, dump, filter_sum and residual, with the flop counts at three lanes

bind orxeq_capture slot_model slot_check (
  .clk(clk), .rst_n(rst_n), .capturing(capturing), .accept(s_tvalid && s_tready), .open());

bind orxeq_capture gate_check #(.FLOPS(32), .BITS($bits(packed_samples[32*0 +: 32]))) slot_0_check (
  .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .load(slot_check.open[0]), .gclk(g_slot[0].u_gate.gclk),
  .bank(packed_samples[32*0 +: 32]));
bind orxeq_capture gate_check #(.FLOPS(32), .BITS($bits(packed_samples[32*1 +: 32]))) slot_1_check (
  .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .load(slot_check.open[1]), .gclk(g_slot[1].u_gate.gclk),
  .bank(packed_samples[32*1 +: 32]));
bind orxeq_capture gate_check #(.FLOPS(32), .BITS($bits(packed_samples[32*2 +: 32]))) slot_2_check (
  .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .load(slot_check.open[2]), .gclk(g_slot[2].u_gate.gclk),
  .bank(packed_samples[32*2 +: 32]));
bind orxeq_capture gate_check #(.FLOPS(136), .BITS($bits({write_address, write_data}))) write_check (
  .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .load(slot_check.open[3]), .gclk(u_write_gate.gclk),
  .bank({write_address, write_data}));

`define SLOT(lane) \
  bind orxeq_dump gate_check #(.FLOPS(92), .BITS(92)) slot_``lane``_check ( \
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .load(seg_valid[lane]), .gclk(g_slot[lane].u_slot_gate.gclk), \
    .bank({g_slot[lane].stored_re, g_slot[lane].stored_im, g_slot[lane].stored_job, g_slot[lane].stored_index}));

`SLOT(0)
`SLOT(1)
`SLOT(2)

`define GATE(unit, name, flops, open, gate, registers) \
  bind unit gate_check #(.FLOPS(flops), .BITS($bits(registers))) name ( \
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .load(open), .gclk(gate.gclk), .bank(registers));

`GATE(orxeq_dump, corr_check, 70, |pending || converter_busy, u_corr_gate, ({corr_waddr, corr_wdata}))
`GATE(orxeq_dump, convert_check, 100, |pending || converter_busy, u_convert_gate,
      ({work_re, work_im, guard_re, guard_im, sticky_re, sticky_im, shift, address}))
`GATE(orxeq_dump, write_check, 71, converter_busy, u_write_gate, ({sys_waddr, sys_wdata}))
`GATE(orxeq_filter_sum, sum_check, 121, part_valid, u_sum_gate,
      ({sum_re, sum_im, sum_index, sum_kind, sum_xd, sum_inside}))
`GATE(orxeq_filter_sum, fs_check, 77, sum_valid, u_fs_gate, ({fs_yf, fs_xd, fs_index, fs_kind, fs_inside}))
`GATE(orxeq_residual, error_check, 39, fs_valid, u_error_gate,
      ({error_re, error_im, error_first, error_last, error_inside, error_kind}))
`GATE(orxeq_residual, square_check, 105, error_valid, u_square_gate,
      ({square_re_low, square_re_high, square_im_low, square_im_high, square_first, square_last, square_inside,
        square_kind}))
`GATE(orxeq_residual, energy_check, 38, square_valid, u_energy_gate,
      ({sample_energy, energy_clear, energy_last, energy_kind}))
`GATE(orxeq_residual, res_check, 50, energy_valid, u_sum_gate, ({res_energy, res_kind}))
