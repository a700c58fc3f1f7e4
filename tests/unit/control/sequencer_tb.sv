// Unit bench of orxeq_sequencer, with stand-ins for the front end, dump, residual and solver that replay model jobs

`timescale 1ns / 1ps

module sequencer_tb;

  parameter int LANES = 3;

  localparam int JOBS = 60;
  localparam int MAC_PASSES = (JOBS + LANES - 1) / LANES;
  localparam int SEARCH_PASSES = (16 + LANES - 1) / LANES;
  localparam int LAG_MOVE_PASSES = SEARCH_PASSES + 1;
  localparam int ALIGN_CYCLES = 350;
  localparam int FILTER_CYCLES = 501;
  localparam int OUTPUT_CYCLES = 2100;
  localparam int JOB_LIMIT = 50000;
  localparam int BUDGET_TABLE = (LANES == 3) ? 48665 : 38427;
  localparam int LONGEST_TABLE = (LANES == 3) ? 99668 : 78209;
  localparam logic [1:0] KIND_MAC = 2'd0;
  localparam logic [1:0] KIND_FILTER = 2'd1;
  localparam logic [1:0] KIND_OUTPUT = 2'd2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = !clk;

  logic               cmd_capture = 1'b0;
  logic               lite_in_reset = 1'b0;
  logic               sync_trigger = 1'b0;
  logic [31:0]        sync_timestamp = 32'd0;
  logic [6:0]         sync_frame = 7'd0;
  logic [25:0]        cfg_delay_init = 26'd0;
  logic [31:0]        cfg_freq_init = 32'd0;
  logic               capture_start;
  logic               capture_pair;
  logic               ref_done = 1'b0;
  logic               obs_done = 1'b0;
  logic               job_pair;
  logic               pass_start;
  logic               pass_ready = 1'b1;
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
  logic               dump_idle = 1'b1;
  logic               corr_read;
  logic [5:0]         corr_read_address;
  logic [63:0]        corr_read_data = 64'd0;
  logic               solve_start;
  logic               solve_kind;
  logic               solve_conjugate;
  logic               solve_active;
  logic               solve_done = 1'b0;
  logic [191:0]       new_taps = 192'd0;
  logic [25:0]        tau_step = 26'd0;
  logic [31:0]        freq_step = 32'd0;
  logic               step_small = 1'b0;
  logic               freq_small = 1'b0;
  logic [6:0]         pivot_fail = 7'd0;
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
  logic [1:0]         res_lag_moves;
  logic [14:0]        res_pivots;
  logic [3:0]         res_flags;
  logic [31:0]        res_timestamp;
  logic [6:0]         res_frame;

  orxeq_sequencer #(.LANES(LANES)) dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .cmd_capture(cmd_capture), .cfg_sync_arm(1'b1), .cfg_frame_match_en(1'b0),
    .cfg_frame_match(7'd0), .cfg_delay_init(cfg_delay_init), .cfg_freq_init(cfg_freq_init),
    .lite_in_reset(lite_in_reset), .sync_trigger(sync_trigger), .sync_timestamp(sync_timestamp),
    .sync_frame(sync_frame), .capture_start(capture_start), .capture_pair(capture_pair), .ref_done(ref_done),
    .obs_done(obs_done), .job_pair(job_pair), .pass_start(pass_start), .pass_ready(pass_ready),
    .pass_kind(pass_kind), .pass_jobs(pass_jobs), .pass_pair(pass_pair), .pass_tau(pass_tau),
    .pass_freq(pass_freq), .taps(taps), .fs_valid(fs_valid), .fs_kind(fs_kind), .fs_index(fs_index),
    .res_valid(res_valid), .res_kind(res_kind), .res_energy(res_energy), .corr_write(corr_write),
    .system_write(system_write), .dump_idle(dump_idle), .corr_read(corr_read),
    .corr_read_address(corr_read_address), .corr_read_data(corr_read_data), .solve_start(solve_start),
    .solve_kind(solve_kind), .solve_conjugate(solve_conjugate), .solve_active(solve_active),
    .solve_done(solve_done), .new_taps(new_taps), .tau_step(tau_step), .freq_step(freq_step),
    .step_small(step_small), .freq_small(freq_small), .pivot_fail(pivot_fail), .singular(singular), .ev_done(ev_done),
    .ev_singular(ev_singular), .ev_not_converged(ev_not_converged), .ev_diverged(ev_diverged),
    .ev_overrun(ev_overrun), .st_busy(st_busy), .st_capturing(st_capturing), .st_pairs_full(st_pairs_full),
    .res_delay(res_delay), .res_freq(res_freq), .res_taps(res_taps), .res_residual(res_residual),
    .res_out_residual(res_out_residual), .res_iterations(res_iterations), .res_lag_moves(res_lag_moves),
    .res_pivots(res_pivots),
    .res_flags(res_flags), .res_timestamp(res_timestamp), .res_frame(res_frame)
  );

  int errors = 0;
  int checks = 0;
  string case_name = "";

  task automatic check(input string what, input logic [191:0] got, input logic [191:0] want);
    checks++;
    if (got !== want) begin
      $display("BENCH FAIL: %s %s is %0h, expected %0h", case_name, what, got, want);
      errors++;
    end
  endtask

  // Model vectors

  typedef struct {
    logic [25:0]  tau;
    logic [31:0]  freq;
    logic [191:0] taps;
    logic [47:0]  residual;
    logic [3:0]   peak_job;
    logic [63:0]  corr [64];
  } sweep_t;

  typedef struct {
    logic         kind;
    logic         conjugate;
    logic [191:0] taps;
    logic [25:0]  tau_step;
    logic [31:0]  freq_step;
    logic         step_small;
    logic         freq_small;
    logic [6:0]   pivot_fail;
    logic         singular;
  } solve_t;

  sweep_t      sweeps [$];
  solve_t      solves [$];
  logic [25:0]  out_tau;
  logic [31:0]  out_freq;
  logic [191:0] out_taps;
  logic [47:0]  out_energy;
  logic [31:0]  want_delay;
  logic [31:0]  want_freq;
  logic [31:0]  want_result;
  logic [31:0]  want_residual;
  logic [31:0]  want_out_residual;
  logic [191:0] want_taps;
  logic [31:0]  want_pivots;
  logic [4:0]   want_events;
  logic [1:0]   budget_case;
  int           vector_file;

  function automatic logic [191:0] read_taps();
    logic [191:0] value;
    logic [31:0] word;
    for (int index = 0; index < 6; index++) begin
      void'($fscanf(vector_file, "%h", word));
      value[index*32 +: 32] = word;
    end
    return value;
  endfunction

  // Reads one job. Returns 0 at the end of the file.
  function automatic int read_case();
    int record;
    logic [127:0] label;
    logic [25:0] delay_init;
    logic [31:0] freq_init;
    logic [1:0] flag;
    sweeps.delete();
    solves.delete();
    if ($fscanf(vector_file, "%h", record) != 1 || record == 0) begin
      return 0;
    end
    void'($fscanf(vector_file, "%h %h %h %h", label, delay_init, freq_init, flag));
    case_name = "";
    for (int index = 15; index >= 0; index--) begin
      if (label[index*8 +: 8] != 8'd0) begin
        case_name = {case_name, string'(label[index*8 +: 8])};
      end
    end
    cfg_delay_init = delay_init;
    cfg_freq_init = freq_init;
    budget_case = flag;
    forever begin
      void'($fscanf(vector_file, "%h", record));
      if (record == 2) begin
        sweep_t sweep;
        void'($fscanf(vector_file, "%h %h", sweep.tau, sweep.freq));
        sweep.taps = read_taps();
        void'($fscanf(vector_file, "%h %h", sweep.residual, sweep.peak_job));
        for (int word = 0; word < 64; word++) begin
          void'($fscanf(vector_file, "%h", sweep.corr[word]));
        end
        sweeps.push_back(sweep);
      end else if (record == 3) begin
        solve_t outcome;
        void'($fscanf(vector_file, "%h %h", outcome.kind, outcome.conjugate));
        outcome.taps = read_taps();
        void'($fscanf(vector_file, "%h %h %h %h %h %h", outcome.tau_step, outcome.freq_step, outcome.step_small,
                      outcome.freq_small, outcome.pivot_fail, outcome.singular));
        solves.push_back(outcome);
      end else if (record == 4) begin
        void'($fscanf(vector_file, "%h %h", out_tau, out_freq));
        out_taps = read_taps();
        void'($fscanf(vector_file, "%h", out_energy));
      end else begin
        void'($fscanf(vector_file, "%h %h %h %h %h", want_delay, want_freq, want_result, want_residual,
                      want_out_residual));
        want_taps = read_taps();
        void'($fscanf(vector_file, "%h %h", want_pivots, want_events));
        return 1;
      end
    end
  endfunction

  // Correlation memory, loaded with the model's words when a sweep starts

  logic [63:0] corr_memory [64];

  always @(posedge clk) begin
    if (corr_read) begin
      corr_read_data <= corr_memory[corr_read_address];
    end
  end

  // Front end with a one-pass buffer, and the dump and residual behind it

  sweep_t  sweep_now;
  int      sweeps_done = 0;
  int      solves_done = 0;
  int      outputs_done = 0;
  int      mac_count = 0;
  int      sweep_mac_passes [$];
  logic [3:0] sweep_peaks [$];
  int      dump_busy = 0;
  longint  cycle = 0;
  longint  front_end_free = 0;
  int      last_step = 1;
  logic    buffer_full = 1'b0;
  logic [1:0] buffer_kind;
  logic [LANES*6-1:0] buffer_jobs;

  task automatic finish_pass(input logic [1:0] kind, input logic [LANES*6-1:0] jobs, input int wait_cycles,
                             input logic [47:0] energy);
    int corr_words;
    repeat (wait_cycles) @(posedge clk);
    if (kind == KIND_MAC) begin
      dump_busy++;
      dump_idle <= 1'b0;
      repeat (2) @(posedge clk);
      corr_words = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (jobs[lane*6 +: 6] < 6'd16) begin
          corr_words += 4;
        end
      end
      if (corr_words != 0) begin
        corr_write <= 1'b1;
        repeat (corr_words) @(posedge clk);
        corr_write <= 1'b0;
      end
      // The float conversion of the drain, 21 cycles an entry at most
      repeat (4) @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (jobs[lane*6 +: 6] >= 6'd16 && jobs[lane*6 +: 6] < 6'(JOBS)) begin
          repeat (20) @(posedge clk);
          system_write <= 1'b1;
          @(posedge clk);
          system_write <= 1'b0;
        end
      end
      dump_busy--;
      if (dump_busy == 0) begin
        dump_idle <= 1'b1;
      end
    end else begin
      fs_valid <= 1'b1;
      fs_kind <= kind;
      fs_index <= 10'd1023;
      @(posedge clk);
      fs_valid <= 1'b0;
      repeat (3) @(posedge clk);
      res_valid <= 1'b1;
      res_kind <= kind;
      res_energy <= energy;
      @(posedge clk);
      res_valid <= 1'b0;
    end
  endtask

  task automatic accept_pass();
    logic [5:0] job;
    if (solve_active) begin
      check("pass during a solve", 1, 0);
    end
    if (pass_kind == KIND_FILTER) begin
      if (sweeps_done != 0) begin
        sweep_mac_passes.push_back(mac_count);
      end
      mac_count = 0;
      if (sweeps.size() == 0) begin
        check("sweep beyond the model's", 1, 0);
        return;
      end
      sweep_now = sweeps.pop_front();
      sweep_peaks.push_back(sweep_now.peak_job);
      sweeps_done++;
      check($sformatf("sweep %0d tau", sweeps_done), pass_tau, sweep_now.tau);
      check($sformatf("sweep %0d freq", sweeps_done), pass_freq, sweep_now.freq);
      check($sformatf("sweep %0d filter taps", sweeps_done), taps, sweep_now.taps);
      corr_memory = sweep_now.corr;
    end else if (pass_kind == KIND_MAC) begin
      mac_count++;
      check($sformatf("sweep %0d MAC pass %0d tau", sweeps_done, mac_count), pass_tau, sweep_now.tau);
      check($sformatf("sweep %0d MAC pass %0d freq", sweeps_done, mac_count), pass_freq, sweep_now.freq);
      for (int lane = 0; lane < LANES; lane++) begin
        job = 6'((mac_count - 1) * LANES + lane);
        check($sformatf("MAC pass %0d lane %0d job", mac_count, lane), pass_jobs[lane*6 +: 6],
              (job < 6'(JOBS)) ? job : 6'd63);
      end
    end else begin
      sweep_mac_passes.push_back(mac_count);
      outputs_done++;
      check("output tau", pass_tau, out_tau);
      check("output freq", pass_freq, out_freq);
      check("output taps", taps, out_taps);
    end
    if (pass_kind != KIND_MAC) begin
      for (int lane = 0; lane < LANES; lane++) begin
        check("idle code of a filter or output pass", pass_jobs[lane*6 +: 6], 6'd63);
      end
    end
  endtask

  always @(posedge clk) begin
    longint begin_cycle;
    longint end_cycle;
    int length;
    int step;
    cycle++;
    if (!rst_n) begin
      buffer_full = 1'b0;
    end else begin
      // The buffered request leaves about eight samples before the running pass ends
      if (buffer_full && cycle + 8 * last_step >= front_end_free) begin
        step = (buffer_kind == KIND_MAC) ? 1 : 2;
        length = 1024 * step;
        begin_cycle = (cycle >= front_end_free) ? cycle + 1 : front_end_free;
        end_cycle = begin_cycle + 3 + length;
        front_end_free = end_cycle;
        last_step = step;
        fork
          finish_pass(buffer_kind, buffer_jobs,
                      (buffer_kind == KIND_OUTPUT) ? OUTPUT_CYCLES : int'(end_cycle - cycle),
                      (buffer_kind == KIND_FILTER) ? sweep_now.residual : out_energy);
        join_none
        buffer_full = 1'b0;
      end
      if (pass_start) begin
        accept_pass();
        buffer_full = 1'b1;
        buffer_kind = pass_kind;
        buffer_jobs = pass_jobs;
      end
    end
    pass_ready <= !buffer_full;
  end

  // u_system belongs to the dump outside the solves
  always @(posedge clk) begin
    if (solve_active && system_write) begin
      check("system write during a solve", 1, 0);
    end
  end

  // Solver with the model's results and the solver's cycle counts

  task automatic run_solve();
    solve_t outcome;
    if (solves.size() == 0) begin
      check("solve beyond the model's", 1, 0);
      return;
    end
    outcome = solves.pop_front();
    solves_done++;
    check($sformatf("solve %0d kind", solves_done), solve_kind, outcome.kind);
    if (outcome.kind) begin
      check($sformatf("solve %0d conjugate", solves_done), solve_conjugate, outcome.conjugate);
    end
    // The outputs are not valid before solve_done
    new_taps <= ~outcome.taps;
    tau_step <= ~outcome.tau_step;
    freq_step <= ~outcome.freq_step;
    step_small <= !outcome.step_small;
    freq_small <= !outcome.freq_small;
    pivot_fail <= ~outcome.pivot_fail;
    singular <= !outcome.singular;
    repeat ((outcome.kind ? FILTER_CYCLES : ALIGN_CYCLES) - 2) begin
      @(posedge clk);
      if (!solve_active) begin
        check("solve_active during the solve", 0, 1);
      end
      if (solve_kind != outcome.kind) begin
        check("solve_kind held", solve_kind, outcome.kind);
      end
    end
    new_taps <= outcome.taps;
    tau_step <= outcome.tau_step;
    freq_step <= outcome.freq_step;
    step_small <= outcome.step_small;
    freq_small <= outcome.freq_small;
    pivot_fail <= outcome.pivot_fail;
    singular <= outcome.singular;
    solve_done <= 1'b1;
    @(posedge clk);
    solve_done <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (solve_start) begin
      fork
        run_solve();
      join_none
    end
  end

  // Captures complete 1100 cycles after their start

  always @(posedge clk) begin
    if (capture_start) begin
      fork
        begin
          repeat (1100) @(posedge clk);
          ref_done <= 1'b1;
          obs_done <= 1'b1;
          @(posedge clk);
          ref_done <= 1'b0;
          obs_done <= 1'b0;
        end
      join_none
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
        check("ev_done width", done_width, 2);
      end
      done_count++;
      done_width = 0;
    end
  end

  // Job cycles, from leaving idle to the last pair handed to the output FIFO

  longint job_begin;
  longint job_cycles;
  logic   busy_seen = 1'b0;

  always @(posedge clk) begin
    busy_seen <= st_busy;
    if (st_busy && !busy_seen) begin
      job_begin = cycle;
    end
    if (fs_valid && fs_kind == KIND_OUTPUT && fs_index == 10'd1023) begin
      job_cycles = cycle - job_begin;
    end
  end

  // One job from the vectors

  task automatic run_case(input int number);
    logic [31:0] stamp;
    logic [6:0] frame;
    logic use_trigger;
    logic [3:0] want_flags;
    sweeps_done = 0;
    solves_done = 0;
    outputs_done = 0;
    sweep_mac_passes.delete();
    sweep_peaks.delete();
    use_trigger = number[0];
    stamp = use_trigger ? 32'h1000_0000 + 32'(number) : 32'd0;
    frame = use_trigger ? 7'(number) : 7'd0;
    // Requests change a little after the edge, as from a register. Verilator runs a flop behind a clock gate after
    // the bench's own nonblocking writes of the same edge, so a pulse that ended on the edge would not reach the
    // timestamp gates.
    @(posedge clk);
    if (use_trigger) begin
      sync_timestamp <= #0.1 stamp;
      sync_frame <= #0.1 frame;
      sync_trigger <= #0.1 1'b1;
      @(posedge clk);
      sync_trigger <= #0.1 1'b0;
    end else begin
      cmd_capture <= #0.1 !cmd_capture;
    end
    wait (st_busy);
    wait (ev_done);
    @(posedge clk);

    // Sweeps, solves and passes
    check("sweeps left", sweeps.size(), 0);
    check("solves left", solves.size(), 0);
    check("output passes", outputs_done, 1);
    check("sweeps with a MAC count", sweep_mac_passes.size(), sweep_peaks.size());
    for (int index = 0; index < sweep_mac_passes.size(); index++) begin
      check($sformatf("MAC passes of sweep %0d", index + 1), sweep_mac_passes[index],
            (sweep_peaks[index] == 4'd8) ? MAC_PASSES : LAG_MOVE_PASSES);
    end

    // Result registers
    want_flags = want_result[3:0];
    check("DELAY", {{6{res_delay[25]}}, res_delay}, want_delay);
    check("FREQ", res_freq, want_freq);
    check("RESULT", {24'd0, res_lag_moves, res_iterations, res_flags}, want_result);
    check("RESIDUAL", res_residual[47:16], want_residual);
    check("OUT_RESIDUAL", res_out_residual[47:16], want_out_residual);
    check("TAPS", res_taps, want_taps);
    check("PIVOTS", {17'd0, res_pivots}, want_pivots);
    check("TIMESTAMP", res_timestamp, stamp);
    check("FRAME", res_frame, frame);
    check("events", {ev_overrun, ev_diverged, ev_not_converged, ev_singular, ev_done}, want_events);
    $display("%-16s %0d sweeps, %0d solves, refinements %0d, lag moves %0d, flags %b, %0d cycles", case_name,
             sweeps_done, solves_done, res_iterations, res_lag_moves, want_flags, job_cycles);
    if (budget_case == 2'd1) begin
      $display("budget: %0d cycles against %0d in the budget table and %0d required", job_cycles, BUDGET_TABLE,
               JOB_LIMIT);
      check("job cycles within the budget table", job_cycles <= BUDGET_TABLE, 1);
    end
    if (budget_case == 2'd2) begin
      $display("longest job: %0d cycles against %0d in the budget table", job_cycles, LONGEST_TABLE);
      check("longest job within the budget table", job_cycles <= LONGEST_TABLE, 1);
    end
  endtask

  initial begin
    string path;
    int number;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors=FILE");
      $finish;
    end
    vector_file = $fopen(path, "r");
    if (vector_file == 0) begin
      $display("BENCH FAIL: cannot read %s", path);
      $finish;
    end
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    number = 0;
    while (read_case() != 0) begin
      run_case(number);
      number++;
    end
    case_name = "";
    repeat (3) @(posedge clk);
    check("done events", done_count, number);
    if (number == 0) begin
      check("jobs in the vectors", 0, 1);
    end

    // Request while a capture runs
    cmd_capture <= #0.1 !cmd_capture;
    @(posedge clk);
    @(posedge clk);
    cmd_capture <= #0.1 !cmd_capture;
    repeat (2) @(posedge clk);
    check("overrun", ev_overrun, 1);
    wait (st_pairs_full != 2'b00);

    // Core reset with a command pending in the lite domain
    rst_n <= 1'b0;
    cmd_capture <= #0.1 !cmd_capture;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    check("capture from a command written in reset", st_capturing, 0);
    check("pairs after reset", st_pairs_full, 0);
    check("busy after reset", st_busy, 0);

    $display("%0d jobs, %0d checks", number, checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
