// Qualified buses into the dump and filter_sum, which move in a real job

`define SEG_BUS(lane) \
  bind orxeq_dump bus_check #(.BUS(88), .TAKEN(92), .COPY(8)) seg_bus_``lane``_check ( \
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .qualifier(seg_valid[lane]), \
    .bus({seg_re[lane*40 +: 40], seg_im[lane*40 +: 40], seg_job[lane*6 +: 6], seg_index[lane*2 +: 2]}), \
    .taken({g_slot[lane].stored_re, g_slot[lane].stored_im, g_slot[lane].stored_job, g_slot[lane].stored_index}), \
    .expected({seg_job[lane*6 +: 6], seg_index[lane*2 +: 2]}), \
    .copy({g_slot[lane].stored_job, g_slot[lane].stored_index}));

`SEG_BUS(0)
`SEG_BUS(1)
`SEG_BUS(2)

bind orxeq_filter_sum bus_check #(.BUS(3*72 + 10 + 2 + 32 + 1), .TAKEN(121), .COPY(45)) part_bus_check (
  .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .qualifier(part_valid),
  .bus({part_re, part_im, part_index, part_kind, part_xd, part_inside}),
  .taken({sum_re, sum_im, sum_index, sum_kind, sum_xd, sum_inside}),
  .expected({part_index, part_kind, part_xd, part_inside}),
  .copy({sum_index, sum_kind, sum_xd, sum_inside}));
