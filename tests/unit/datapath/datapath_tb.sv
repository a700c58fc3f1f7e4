// Unit testbench of the lanes, filter_sum, residual and dump against model vectors
`timescale 1ns / 1ps

module datapath_tb;

  parameter int LANES = 3;

  localparam int CASES = 3;
  localparam int JOBS = 60;
  localparam int PASSES = (JOBS + LANES - 1) / LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // Vectors

  logic [31:0] ops_mem [CASES*1024*4];
  logic        inside_mem [CASES*1024];
  logic [31:0] taps_mem [CASES*6];
  logic [39:0] seg_mem [CASES*JOBS*4*2];
  logic [35:0] part_mem [CASES*LANES*1024*2];
  logic [31:0] yf_mem [CASES*1024];
  logic [47:0] energy_mem [CASES];
  logic [63:0] corr_mem [CASES*64];
  logic [63:0] sys_mem [CASES*44];

  string vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = $sformatf("build/datapath/vectors_%0d", LANES);
    end
    $readmemh({vectors, "/ops.hex"}, ops_mem);
    $readmemh({vectors, "/inside.hex"}, inside_mem);
    $readmemh({vectors, "/taps.hex"}, taps_mem);
    $readmemh({vectors, "/seg.hex"}, seg_mem);
    $readmemh({vectors, "/part.hex"}, part_mem);
    $readmemh({vectors, "/yf.hex"}, yf_mem);
    $readmemh({vectors, "/energy.hex"}, energy_mem);
    $readmemh({vectors, "/corr.hex"}, corr_mem);
    $readmemh({vectors, "/sys.hex"}, sys_mem);
  end

  function automatic logic [31:0] operand(int test, int n, int field);
    if (n < 0 || n > 1023) begin
      return '0;
    end
    return ops_mem[(test*1024 + n)*4 + field];
  endfunction

  // Operand bus, registered like the front end's outputs

  logic               next_valid = 1'b0;
  logic [1:0]         next_kind = '0;
  logic               next_phase = 1'b0;
  logic [9:0]         next_index = '0;
  logic               next_inside = 1'b0;
  logic [LANES*6-1:0] next_jobs = '1;
  logic [31:0]        next_xd = '0;
  logic [31:0]        next_deriv = '0;
  logic [31:0]        next_weighted = '0;
  logic [17*32-1:0]   next_window = '0;
  logic [6*32-1:0]    next_taps = '0;

  logic               op_valid;
  logic [1:0]         op_kind;
  logic               op_phase;
  logic [9:0]         op_index;
  logic               op_inside;
  logic [LANES*6-1:0] op_jobs;
  logic [31:0]        op_xd;
  logic [31:0]        op_deriv;
  logic [31:0]        op_weighted;
  logic [17*32-1:0]   op_window;
  logic [6*32-1:0]    taps;

  always_ff @(posedge clk) begin
    op_valid <= next_valid;
    op_kind <= next_kind;
    op_phase <= next_phase;
    op_index <= next_index;
    op_inside <= next_inside;
    op_jobs <= next_jobs;
    op_xd <= next_xd;
    op_deriv <= next_deriv;
    op_weighted <= next_weighted;
    op_window <= next_window;
    taps <= next_taps;
  end

  // Design

  logic [LANES-1:0]    seg_valid;
  logic [LANES*6-1:0]  seg_job;
  logic [LANES*2-1:0]  seg_index;
  logic [LANES*40-1:0] seg_re;
  logic [LANES*40-1:0] seg_im;
  logic [LANES-1:0]    part_valid;
  logic [LANES*10-1:0] part_index;
  logic [LANES*2-1:0]  part_kind;
  logic [LANES*36-1:0] part_re;
  logic [LANES*36-1:0] part_im;
  logic [LANES*32-1:0] part_xd;
  logic [LANES-1:0]    part_inside;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    orxeq_lane #(.LANE(lane), .LANES(LANES)) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .op_valid    (op_valid),
      .op_kind     (op_kind),
      .op_phase    (op_phase),
      .op_index    (op_index),
      .op_inside   (op_inside),
      .op_jobs     (op_jobs),
      .op_xd       (op_xd),
      .op_deriv    (op_deriv),
      .op_weighted (op_weighted),
      .op_window   (op_window),
      .taps        (taps),
      .seg_valid   (seg_valid[lane]),
      .seg_job     (seg_job[lane*6 +: 6]),
      .seg_index   (seg_index[lane*2 +: 2]),
      .seg_re      (seg_re[lane*40 +: 40]),
      .seg_im      (seg_im[lane*40 +: 40]),
      .part_valid  (part_valid[lane]),
      .part_index  (part_index[lane*10 +: 10]),
      .part_kind   (part_kind[lane*2 +: 2]),
      .part_re     (part_re[lane*36 +: 36]),
      .part_im     (part_im[lane*36 +: 36]),
      .part_xd     (part_xd[lane*32 +: 32]),
      .part_inside (part_inside[lane])
    );
  end

  logic        fs_valid;
  logic [9:0]  fs_index;
  logic [1:0]  fs_kind;
  logic [31:0] fs_yf;
  logic [31:0] fs_xd;
  logic        fs_inside;

  orxeq_filter_sum #(.LANES(LANES)) u_filter_sum (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .part_valid (part_valid[0]),
    .part_index (part_index[9:0]),
    .part_kind  (part_kind[1:0]),
    .part_xd    (part_xd[31:0]),
    .part_inside (part_inside[0]),
    .part_re    (part_re),
    .part_im    (part_im),
    .fs_valid   (fs_valid),
    .fs_index   (fs_index),
    .fs_kind    (fs_kind),
    .fs_yf      (fs_yf),
    .fs_xd      (fs_xd),
    .fs_inside  (fs_inside)
  );

  logic        res_valid;
  logic [1:0]  res_kind;
  logic [47:0] res_energy;

  orxeq_residual u_residual (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .fs_valid   (fs_valid),
    .fs_index   (fs_index),
    .fs_kind    (fs_kind),
    .fs_yf      (fs_yf),
    .fs_xd      (fs_xd),
    .fs_inside  (fs_inside),
    .res_valid  (res_valid),
    .res_kind   (res_kind),
    .res_energy (res_energy)
  );

  logic        corr_wen;
  logic [5:0]  corr_waddr;
  logic [63:0] corr_wdata;
  logic        sys_wen;
  logic [6:0]  sys_waddr;
  logic [63:0] sys_wdata;
  logic        dump_idle;

  orxeq_dump #(.LANES(LANES)) u_dump (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .seg_valid  (seg_valid),
    .seg_job    (seg_job),
    .seg_index  (seg_index),
    .seg_re     (seg_re),
    .seg_im     (seg_im),
    .corr_wen   (corr_wen),
    .corr_waddr (corr_waddr),
    .corr_wdata (corr_wdata),
    .sys_wen    (sys_wen),
    .sys_waddr  (sys_waddr),
    .sys_wdata  (sys_wdata),
    .dump_idle  (dump_idle)
  );

  // Checks, sampled mid-cycle

  int test = 0;
  int errors = 0;
  int seg_count = 0;
  int part_count = 0;
  int fs_count = 0;
  int res_count = 0;
  int corr_writes [64];
  int sys_writes [44];
  logic [63:0] corr_seen [64];
  logic [63:0] sys_seen [44];
  logic [1:0]  pass_kind = 2'd1;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH MISMATCH case %0d: %s", test, message);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (seg_valid[lane]) begin
          automatic int job = int'(seg_job[lane*6 +: 6]);
          automatic int index = int'(seg_index[lane*2 +: 2]);
          automatic int base = ((test*JOBS + job)*4 + index)*2;
          seg_count++;
          if (job % LANES != lane || job >= JOBS) begin
            fail($sformatf("lane %0d dumped job %0d", lane, job));
          end else if (seg_re[lane*40 +: 40] != seg_mem[base] || seg_im[lane*40 +: 40] != seg_mem[base+1]) begin
            fail($sformatf("lane %0d job %0d segment %0d: %h %h, expected %h %h", lane, job, index,
                           seg_re[lane*40 +: 40], seg_im[lane*40 +: 40], seg_mem[base], seg_mem[base+1]));
          end
        end
        if (part_valid[lane]) begin
          automatic int n = int'(part_index[lane*10 +: 10]);
          automatic int base = ((test*LANES + lane)*1024 + n)*2;
          if (lane == 0) begin
            part_count++;
          end
          if (part_re[lane*36 +: 36] != part_mem[base] || part_im[lane*36 +: 36] != part_mem[base+1]) begin
            fail($sformatf("lane %0d partial %0d: %h %h, expected %h %h", lane, n,
                           part_re[lane*36 +: 36], part_im[lane*36 +: 36], part_mem[base], part_mem[base+1]));
          end
          if (part_xd[lane*32 +: 32] != operand(test, n, 0) || part_kind[lane*2 +: 2] != pass_kind
              || part_inside[lane] != inside_mem[test*1024 + n]) begin
            fail($sformatf("lane %0d partial %0d: x_d, kind or window flag", lane, n));
          end
        end
      end
      if (part_valid != '0 && part_valid != '1) begin
        fail("lanes out of step");
      end
      if (fs_valid) begin
        fs_count++;
        if (fs_yf != yf_mem[test*1024 + int'(fs_index)] || fs_xd != operand(test, int'(fs_index), 0) || fs_kind != pass_kind
            || fs_inside != inside_mem[test*1024 + int'(fs_index)]) begin
          fail($sformatf("filter output %0d: %h, expected %h", fs_index, fs_yf, yf_mem[test*1024 + int'(fs_index)]));
        end
      end
      if (res_valid) begin
        res_count++;
        if (res_energy != energy_mem[test] || res_kind != pass_kind) begin
          fail($sformatf("energy %h, expected %h", res_energy, energy_mem[test]));
        end
      end
      if (corr_wen) begin
        corr_writes[corr_waddr]++;
        corr_seen[corr_waddr] = corr_wdata;
      end
      if (sys_wen) begin
        if (sys_waddr >= 7'd44) begin
          fail($sformatf("system write to %0d", sys_waddr));
        end else begin
          sys_writes[sys_waddr]++;
          sys_seen[sys_waddr] = sys_wdata;
        end
      end
    end
  end

  // Stimulus

  int gap_percent = 0;

  task automatic slot(int n, logic [1:0] kind, logic phase);
    while (gap_percent != 0 && int'($urandom_range(99)) < gap_percent) begin
      next_valid = 1'b0;
      @(negedge clk);
    end
    next_valid = 1'b1;
    next_kind = kind;
    next_phase = phase;
    next_index = 10'(n);
    next_inside = inside_mem[test*1024 + n];
    next_xd = operand(test, n, 0);
    next_deriv = operand(test, n, 1);
    next_weighted = operand(test, n, 2);
    for (int element = 0; element < 17; element++) begin
      next_window[element*32 +: 32] = operand(test, n - 8 + element, 3);
    end
    @(negedge clk);
  endtask

  task automatic idle(int cycles);
    next_valid = 1'b0;
    next_inside = 1'b1;
    next_xd = 32'hdead_beef;
    next_window = '1;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic run_case(int number, logic [1:0] kind, int gaps);
    test = number;
    pass_kind = kind;
    seg_count = 0;
    part_count = 0;
    fs_count = 0;
    res_count = 0;
    for (int address = 0; address < 64; address++) begin
      corr_writes[address] = 0;
    end
    for (int address = 0; address < 44; address++) begin
      sys_writes[address] = 0;
    end
    for (int tap = 0; tap < 6; tap++) begin
      next_taps[tap*32 +: 32] = taps_mem[test*6 + tap];
    end
    next_jobs = '1;
    idle(3);

    gap_percent = gaps;
    for (int n = 0; n < 1024; n++) begin
      slot(n, kind, 1'b0);
      slot(n, kind, 1'b1);
    end
    idle(8);

    for (int pass = 0; pass < PASSES; pass++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        next_jobs[lane*6 +: 6] = pass*LANES + lane < JOBS ? 6'(pass*LANES + lane) : 6'd63;
      end
      gap_percent = pass == 2 ? gaps : 0;
      for (int n = 0; n < 1024; n++) begin
        slot(n, 2'd0, 1'b0);
      end
      idle(pass % 5);
    end
    next_jobs = '1;

    repeat (8) @(negedge clk);
    while (!dump_idle) @(negedge clk);
    repeat (4) @(negedge clk);

    if (seg_count != JOBS*4 || part_count != 1024 || fs_count != 1024 || res_count != 1) begin
      fail($sformatf("counts: %0d segments, %0d partials, %0d outputs, %0d energies", seg_count, part_count, fs_count, res_count));
    end
    for (int address = 0; address < 64; address++) begin
      if (corr_writes[address] != 1 || corr_seen[address] != corr_mem[test*64 + address]) begin
        fail($sformatf("u_corr %0d: %0d writes, %h, expected %h", address, corr_writes[address], corr_seen[address], corr_mem[test*64 + address]));
      end
    end
    for (int address = 0; address < 44; address++) begin
      if (sys_writes[address] != 1 || sys_seen[address] != sys_mem[test*44 + address]) begin
        fail($sformatf("u_system %0d: %0d writes, %h, expected %h", address, sys_writes[address], sys_seen[address], sys_mem[test*44 + address]));
      end
    end
    $display("case %0d done at %0t, %0d errors so far", number, $time, errors);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    run_case(0, 2'd1, 0);
    run_case(1, 2'd1, 0);
    run_case(2, 2'd2, 30);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
