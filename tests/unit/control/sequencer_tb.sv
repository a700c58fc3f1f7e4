// Unit bench of orxeq_sequencer with a behavioural environment

`timescale 1ns / 1ps

module sequencer_tb;

  localparam int LANES = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = !clk;

  logic               cmd_capture = 1'b0;
  logic               lite_in_reset = 1'b0;
  logic               sync_trigger = 1'b0;
  logic               capture_start;
  logic               capture_pair;
  logic               ref_done = 1'b0;
  logic               obs_done = 1'b0;
  logic               job_pair;
  logic               pass_start;
  logic               pass_ready;
  logic [1:0]         pass_kind;
  logic [LANES*6-1:0] pass_jobs;
  logic               pass_pair;
  logic [25:0]        pass_tau;
  logic [31:0]        pass_freq;
  logic [191:0]       taps;
  logic               fs_valid = 1'b0;
  logic [1:0]         fs_kind = 2'd0;
  logic [9:0]         fs_index = 10'd0;
  logic               res_valid = 1'b0;
  logic [1:0]         res_kind = 2'd0;
  logic [47:0]        res_energy = 48'd0;
  logic               corr_write = 1'b0;
  logic               system_write = 1'b0;
  logic               corr_read;
  logic [5:0]         corr_read_address;
  logic [63:0]        corr_read_data;
  logic               solve_start;
  logic               solve_active;
  logic               solve_done = 1'b0;
  logic [25:0]        tau_step = 26'd0;
  logic               step_small = 1'b0;
  logic               singular = 1'b0;
  logic               ev_done;
  logic               ev_singular;
  logic               ev_not_converged;
  logic               ev_diverged;
  logic               ev_overrun;
  logic               st_busy;
  logic               st_capturing;
  logic [1:0]         st_pairs_full;
  logic [25:0]        res_delay;
  logic [31:0]        res_freq;
  logic [191:0]       res_taps;
  logic [47:0]        res_residual;
  logic [47:0]        res_out_residual;
  logic [1:0]         res_iterations;
  logic [3:0]         res_flags;
  logic [31:0]        res_timestamp;
  logic [6:0]         res_frame;

  orxeq_sequencer #(.LANES(LANES)) dut (
    .clk(clk), .rst_n(rst_n), .cmd_capture(cmd_capture), .cfg_sync_arm(1'b1), .cfg_frame_match_en(1'b0),
    .cfg_frame_match(7'd0), .cfg_delay_init(26'h003_0000), .cfg_freq_init(32'd0), .lite_in_reset(lite_in_reset),
    .sync_trigger(sync_trigger), .sync_timestamp(32'h1234_5678), .sync_frame(7'd5),
    .capture_start(capture_start), .capture_pair(capture_pair), .ref_done(ref_done), .obs_done(obs_done),
    .job_pair(job_pair), .pass_start(pass_start), .pass_ready(pass_ready), .pass_kind(pass_kind),
    .pass_jobs(pass_jobs), .pass_pair(pass_pair), .pass_tau(pass_tau), .pass_freq(pass_freq), .taps(taps),
    .fs_valid(fs_valid), .fs_kind(fs_kind), .fs_index(fs_index), .res_valid(res_valid), .res_kind(res_kind),
    .res_energy(res_energy), .corr_write(corr_write), .system_write(system_write), .dump_idle(1'b1),
    .corr_read(corr_read), .corr_read_address(corr_read_address), .corr_read_data(corr_read_data),
    .solve_start(solve_start), .solve_active(solve_active), .solve_done(solve_done), .new_taps(192'd0),
    .tau_step(tau_step), .freq_step(32'd0), .step_small(step_small), .pivot_fail(8'd0), .singular(singular),
    .ev_done(ev_done), .ev_singular(ev_singular), .ev_not_converged(ev_not_converged), .ev_diverged(ev_diverged),
    .ev_overrun(ev_overrun), .st_busy(st_busy), .st_capturing(st_capturing), .st_pairs_full(st_pairs_full),
    .res_delay(res_delay), .res_freq(res_freq), .res_taps(res_taps), .res_residual(res_residual),
    .res_out_residual(res_out_residual), .res_iterations(res_iterations), .res_flags(res_flags),
    .res_timestamp(res_timestamp), .res_frame(res_frame)
  );

  int errors = 0;

  // Correlation memory with a chosen metric per lag
  logic [63:0] corr_memory [64];
  always_ff @(posedge clk) begin
    if (corr_read) begin
      corr_read_data <= corr_memory[corr_read_address];
    end
  end

  task automatic set_lags(input int unsigned top [16]);
    for (int job = 0; job < 16; job++) begin
      for (int segment = 0; segment < 4; segment++) begin
        corr_memory[job * 4 + segment] = {32'(top[job]) << 16, 32'(top[job]) << 16};
      end
    end
  endtask

  // Front end and datapath, one pass at a time with 4 idle cycles between passes
  int pass_count = 0;
  int filter_passes = 0;
  int output_passes = 0;
  int sweep_residuals [$];
  logic busy_pass = 1'b0;
  assign pass_ready = !busy_pass;

  initial begin
    forever begin
      @(posedge clk);
      if (pass_start) begin
        automatic logic [1:0] kind = pass_kind;
        automatic logic [LANES*6-1:0] jobs = pass_jobs;
        automatic int length = (kind == 2'd0) ? 1024 : 2048;
        busy_pass = 1'b1;
        pass_count++;
        if (kind == 2'd1) filter_passes++;
        if (kind == 2'd2) output_passes++;
        repeat (length) @(posedge clk);
        busy_pass = 1'b0;
        fork
          finish_pass(kind, jobs);
        join_none
      end
    end
  end

  task automatic finish_pass(input logic [1:0] kind, input logic [LANES*6-1:0] jobs);
    repeat (6) @(posedge clk);
    if (kind != 2'd0) begin
      fs_valid <= 1'b1;
      fs_kind <= kind;
      fs_index <= 10'd1023;
      @(posedge clk);
      fs_valid <= 1'b0;
      res_valid <= 1'b1;
      res_kind <= kind;
      res_energy <= (kind == 2'd1) ? 48'(sweep_residuals.pop_front()) : 48'd7;
      @(posedge clk);
      res_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int job = jobs[lane*6 +: 6];
        if (job < 16) begin
          repeat (4) begin
            corr_write <= 1'b1;
            @(posedge clk);
          end
          corr_write <= 1'b0;
        end else if (job < 60) begin
          system_write <= 1'b1;
          @(posedge clk);
          system_write <= 1'b0;
        end
      end
    end
  endtask

  // Solver with a fixed length and a scripted outcome
  int solve_cycles = 700;
  logic scripted_small [$];
  always @(posedge clk) begin
    if (solve_start) begin
      repeat (solve_cycles - 1) @(posedge clk);
      step_small <= scripted_small.pop_front();
      tau_step <= 26'h000_0100;
      solve_done <= 1'b1;
      @(posedge clk);
      solve_done <= 1'b0;
    end
  end

  // Captures complete 1100 cycles after their start
  always @(posedge clk) begin
    if (capture_start) begin
      repeat (1100) @(posedge clk);
      ref_done <= 1'b1;
      obs_done <= 1'b1;
      @(posedge clk);
      ref_done <= 1'b0;
      obs_done <= 1'b0;
    end
  end

  // Event widths
  int done_width = 0;
  int done_count = 0;
  always @(posedge clk) begin
    if (ev_done) begin
      done_width++;
    end else if (done_width != 0) begin
      if (done_width != 2) begin
        $display("BENCH FAIL: ev_done held %0d cycles", done_width);
        errors++;
      end
      done_count++;
      done_width = 0;
    end
  end

  task automatic check(input string what, input longint got, input longint want);
    if (got != want) begin
      $display("BENCH FAIL: %s is %0d, expected %0d", what, got, want);
      errors++;
    end else begin
      $display("ok: %s = %0d", what, got);
    end
  endtask

  task automatic run_job(input string name, output longint cycles);
    longint start;
    wait (st_pairs_full != 2'b00 && !st_busy);
    @(posedge clk);
    while (!st_busy) @(posedge clk);
    start = $time;
    wait (ev_done);
    cycles = longint'($time - start);
    @(posedge clk);
    $display("%s: %0d cycles from leaving idle to ev_done", name, cycles);
  endtask

  int unsigned metrics [16];
  longint cycles;

  initial begin
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Two solves, converged in the second
    for (int job = 0; job < 16; job++) metrics[job] = 100;
    metrics[8] = 900;
    set_lags(metrics);
    sweep_residuals = '{1000, 500};
    scripted_small = '{1'b0, 1'b1};
    cmd_capture <= 1'b1;
    run_job("two solves", cycles);
    check("iterations", res_iterations, 2);
    check("flags", res_flags, 4'b0001);
    check("filter passes", filter_passes, 2);
    check("passes", pass_count, 2 * 21 + 1);
    check("delay", res_delay, 26'h003_0200);
    check("residual", res_residual, 500);
    check("timestamp of a command", res_timestamp, 0);

    // Peak at lag +7, then lag 0 wins its tie with lag -3, then not converged
    metrics[8] = 100;
    metrics[15] = 950;
    set_lags(metrics);
    sweep_residuals = '{1000, 900, 800};
    scripted_small = '{1'b0, 1'b0};
    pass_count = 0;
    sync_trigger <= 1'b1;
    @(posedge clk);
    sync_trigger <= 1'b0;
    wait (st_busy);
    wait (dut.state == 3'd2);
    check("first peak job", dut.peak_job, 15);
    metrics[15] = 100;
    metrics[5] = 700;
    metrics[8] = 700;
    set_lags(metrics);
    wait (dut.state == 3'd1);
    wait (dut.state == 3'd2);
    check("tied peak job", dut.peak_job, 8);
    wait (ev_done);
    @(posedge clk);
    check("iterations", res_iterations, 3);
    check("flags", res_flags, 4'b0100);
    check("delay", res_delay, 26'h00A_0200);
    check("timestamp of a trigger", res_timestamp, 32'h1234_5678);
    check("ev_not_converged", ev_not_converged, 1);

    // Residual rises in the second sweep
    metrics[5] = 100;
    set_lags(metrics);
    sweep_residuals = '{1000, 1001};
    scripted_small = '{1'b0};
    cmd_capture <= 1'b0;
    wait (st_busy);
    wait (ev_done);
    @(posedge clk);
    check("iterations", res_iterations, 2);
    check("flags", res_flags, 4'b1000);
    check("restored delay", res_delay, 26'h003_0000);

    // Request while a capture runs
    cmd_capture <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    cmd_capture <= 1'b0;
    repeat (2) @(posedge clk);
    check("overrun", ev_overrun, 1);
    wait (st_pairs_full != 2'b00);

    // Core reset with a command pending in the lite domain
    rst_n <= 1'b0;
    cmd_capture <= 1'b1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    check("no capture from a command written in reset", st_capturing, 0);
    check("pairs after reset", st_pairs_full, 0);

    check("done events", done_count, 3);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
