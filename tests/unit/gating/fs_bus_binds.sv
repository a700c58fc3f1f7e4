// Qualified bus into the residual, which holds between samples in a real job and so is driven by the unit bench

bind orxeq_residual bus_check #(.BUS(77), .TAKEN(39), .COPY(5)) fs_bus_check (
  .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .qualifier(fs_valid),
  .bus({fs_index, fs_kind, fs_yf, fs_xd, fs_inside}),
  .taken({error_re, error_im, error_first, error_last, error_inside, error_kind}),
  .expected({fs_index == 10'd0, fs_index == 10'd1023, fs_inside, fs_kind}),
  .copy({error_first, error_last, error_inside, error_kind}));
