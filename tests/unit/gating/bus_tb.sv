// Dump, filter_sum and residual on buses that move in every cycle, with their qualifiers at random
`timescale 1ns / 1ps

module bus_tb;

  localparam int LANES = 3;
  localparam int CYCLES = 20000;
  localparam int SEG_BITS = LANES * 40;
  localparam int PART_BITS = LANES * 36;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  // Buses

  logic [LANES-1:0]    seg_valid = '0;
  logic [LANES*6-1:0]  seg_job;
  logic [LANES*2-1:0]  seg_index;
  logic [LANES*40-1:0] seg_re;
  logic [LANES*40-1:0] seg_im;

  logic                part_valid = 1'b0;
  logic [9:0]          part_index;
  logic [1:0]          part_kind;
  logic [31:0]         part_xd;
  logic                part_inside;
  logic [LANES*36-1:0] part_re;
  logic [LANES*36-1:0] part_im;

  logic                fs_valid = 1'b0;
  logic [9:0]          fs_index;
  logic [1:0]          fs_kind;
  logic [31:0]         fs_yf;
  logic [31:0]         fs_xd;
  logic                fs_inside;

  // Units

  logic        corr_wen;
  logic [5:0]  corr_waddr;
  logic [63:0] corr_wdata;
  logic        sys_wen;
  logic [6:0]  sys_waddr;
  logic [63:0] sys_wdata;
  logic        dump_idle;

  orxeq_dump #(.LANES(LANES)) u_dump (
    .clk, .rst_n, .scan_en, .seg_valid, .seg_job, .seg_index, .seg_re, .seg_im,
    .corr_wen, .corr_waddr, .corr_wdata, .sys_wen, .sys_waddr, .sys_wdata, .dump_idle
  );

  logic        sum_fs_valid;
  logic [9:0]  sum_fs_index;
  logic [1:0]  sum_fs_kind;
  logic [31:0] sum_fs_yf;
  logic [31:0] sum_fs_xd;
  logic        sum_fs_inside;

  orxeq_filter_sum #(.LANES(LANES)) u_filter_sum (
    .clk, .rst_n, .scan_en, .part_valid, .part_index, .part_kind, .part_xd, .part_inside, .part_re, .part_im,
    .fs_valid(sum_fs_valid), .fs_index(sum_fs_index), .fs_kind(sum_fs_kind), .fs_yf(sum_fs_yf),
    .fs_xd(sum_fs_xd), .fs_inside(sum_fs_inside)
  );

  logic        res_valid;
  logic [1:0]  res_kind;
  logic [47:0] res_energy;

  orxeq_residual u_residual (
    .clk, .rst_n, .scan_en, .fs_valid, .fs_index, .fs_kind, .fs_yf, .fs_xd, .fs_inside,
    .res_valid, .res_kind, .res_energy
  );

  // Stimulus
  // Lanes finish their segments together and 128 cycles apart, so the dump drains every slot in between.
  // Partials come at most every other cycle, as from the lanes.
  function automatic logic [127:0] noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= cycle >= 8;

    seg_valid <= cycle % 128 == 100 ? '1 : '0;
    for (int lane = 0; lane < LANES; lane++) begin
      seg_job[lane*6 +: 6] <= 6'($urandom_range(59));
    end
    seg_index <= 6'($urandom);
    seg_re <= SEG_BITS'(noise());
    seg_im <= SEG_BITS'(noise());

    part_valid <= !part_valid && $urandom_range(3) != 0;
    part_index <= 10'($urandom);
    part_kind <= 2'($urandom_range(1, 2));
    part_xd <= $urandom;
    part_inside <= 1'($urandom);
    part_re <= PART_BITS'(noise());
    part_im <= PART_BITS'(noise());

    fs_valid <= $urandom_range(3) == 0;
    fs_index <= 10'($urandom);
    fs_kind <= 2'($urandom_range(1, 2));
    fs_yf <= $urandom;
    fs_xd <= $urandom;
    fs_inside <= 1'($urandom);

    if (cycle == CYCLES) begin
      $finish;
    end
  end

endmodule
