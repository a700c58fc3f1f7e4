// Job sequencer: capture pairs, sweeps, peak search, solves and output pass.
// Capture requests from the command toggle or a qualified sync trigger fill the free pair, and a job runs on the
// oldest full pair. Each sweep is a filter pass with the last alignment taps followed by the MAC passes, while the
// peak search reads u_corr. A peak off lag 0 moves the integer delay, otherwise the sweep is a refinement and the
// solver runs the alignment solve, and in the refinement that ends the job also the filter solve, before the output
// pass streams the pair and the results and events go to the register block. Registers that hold through most of a
// job are clocked through gates that open only in the cycles in which they load.

module orxeq_sequencer #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 cmd_capture,
  input  logic                 cfg_sync_arm,
  input  logic                 cfg_frame_match_en,
  input  logic [6:0]           cfg_frame_match,
  input  logic [25:0]          cfg_delay_init,
  input  logic [31:0]          cfg_freq_init,
  input  logic                 lite_in_reset,

  input  logic                 sync_trigger,
  input  logic [31:0]          sync_timestamp,
  input  logic [6:0]           sync_frame,

  output logic                 capture_start,
  output logic                 capture_pair,
  input  logic                 ref_done,
  input  logic                 obs_done,
  output logic                 job_pair,

  output logic                 pass_start,
  input  logic                 pass_ready,
  output logic [1:0]           pass_kind,
  output logic [LANES*6-1:0]   pass_jobs,
  output logic                 pass_pair,
  output logic [25:0]          pass_tau,
  output logic [31:0]          pass_freq,
  output logic [6*32-1:0]      taps,

  input  logic                 fs_valid,
  input  logic [1:0]           fs_kind,
  input  logic [9:0]           fs_index,
  input  logic                 res_valid,
  input  logic [1:0]           res_kind,
  input  logic [47:0]          res_energy,
  input  logic                 corr_write,
  input  logic                 system_write,
  input  logic                 dump_idle,

  output logic                 corr_read,
  output logic [5:0]           corr_read_address,
  input  logic [63:0]          corr_read_data,

  output logic                 solve_start,
  output logic                 solve_kind,
  output logic                 solve_conjugate,
  output logic                 solve_active,
  input  logic                 solve_done,
  input  logic [6*32-1:0]      new_taps,
  input  logic [25:0]          tau_step,
  input  logic [31:0]          freq_step,
  input  logic                 step_small,
  input  logic                 freq_small,
  input  logic [6:0]           pivot_fail,
  input  logic                 singular,

  output logic                 ev_done,
  output logic                 ev_singular,
  output logic                 ev_not_converged,
  output logic                 ev_diverged,
  output logic                 ev_overrun,
  output logic                 st_busy,
  output logic                 st_capturing,
  output logic [1:0]           st_pairs_full,
  output logic [25:0]          res_delay,
  output logic [31:0]          res_freq,
  output logic [6*32-1:0]      res_taps,
  output logic [47:0]          res_residual,
  output logic [47:0]          res_out_residual,
  output logic [1:0]           res_iterations,
  output logic [1:0]           res_lag_moves,
  output logic [14:0]          res_pivots,
  output logic [3:0]           res_flags,
  output logic [31:0]          res_timestamp,
  output logic [6:0]           res_frame
);

  localparam logic [1:0] KIND_MAC = 2'd0;
  localparam logic [1:0] KIND_FILTER = 2'd1;
  localparam logic [1:0] KIND_OUTPUT = 2'd2;
  localparam int JOBS = 60;
  localparam int MAC_PASSES = (JOBS + LANES - 1) / LANES;
  localparam logic [5:0] IDLE_JOB = 6'd63;
  localparam logic [6:0] CORR_WORDS = 7'd64;
  localparam logic [5:0] SYSTEM_WORDS = 6'd44;
  localparam logic [3:0] LAG_ZERO_JOB = 4'd8;
  localparam logic [6*32-1:0] UNIT_TAPS = {128'd0, 32'h0000_4000, 32'd0};
  localparam int SEARCH_JOBS = 16;
  localparam int SEARCH_PASSES = (SEARCH_JOBS + LANES - 1) / LANES;
  localparam int HELD_PASS = SEARCH_PASSES + 2;
  localparam logic [5:0] LAG_SYSTEM_WORDS = 6'((HELD_PASS - 1) * LANES - SEARCH_JOBS);
  localparam logic [1:0] MAX_COUNT = 2'd3;
  localparam int PIVOT_H1 = 0;
  localparam int PIVOT_DELAY = 2;
  localparam int PIVOT_G1 = 4;

  typedef enum logic [2:0] {
    IDLE,
    SWEEP,
    DECIDE,
    ALIGN,
    FILTER,
    OUTPUT,
    FINISH
  } state_t;

  state_t state;

  // Command toggle and trigger

  logic cmd_seen;
  logic cmd_request;
  logic trigger_request;
  logic frame_ok;

  always_ff @(posedge clk) begin
    cmd_seen <= cmd_capture;
  end

  // A reset of either domain reloads the copy above, so it never creates or replays a command.
  assign cmd_request = (cmd_capture ^ cmd_seen) & !lite_in_reset;
  assign frame_ok = !cfg_frame_match_en | (sync_frame == cfg_frame_match);
  assign trigger_request = sync_trigger & cfg_sync_arm & frame_ok;

  // Capture pairs

  logic       filling;
  logic       fill_pair;
  logic       ref_finished;
  logic       obs_finished;
  logic [1:0] pair_full;
  logic [1:0] pair_waiting;
  logic       older_pair;
  logic       in_job;
  logic       pair_free_a;
  logic       pair_free_b;
  logic       can_start;
  logic       start_request;
  logic       overrun;
  logic       fill_complete;
  logic       free_job_pair;
  logic       take_pair;
  logic       next_job_pair;
  logic [31:0] pair_timestamp [2];
  logic [6:0]  pair_frame [2];
  logic [1:0]  pair_full_next;
  logic [1:0]  stamp_open;

  assign pair_free_a = !pair_full[0] & !(filling & !fill_pair);
  assign pair_free_b = !pair_full[1] & !(filling & fill_pair);
  assign can_start = !filling & (pair_free_a | pair_free_b);
  assign start_request = trigger_request | cmd_request;
  assign overrun = (start_request & !can_start) | (trigger_request & cmd_request);
  assign fill_complete = filling & (ref_finished | ref_done) & (obs_finished | obs_done);
  assign pair_waiting[0] = pair_full[0] & !(in_job & !job_pair);
  assign pair_waiting[1] = pair_full[1] & !(in_job & job_pair);
  assign take_pair = state == IDLE && pair_waiting != 2'b00;
  assign next_job_pair = (pair_waiting == 2'b11) ? older_pair : pair_waiting[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      fill_pair <= 1'b0;
      ref_finished <= 1'b0;
      obs_finished <= 1'b0;
      capture_start <= 1'b0;
      capture_pair <= 1'b0;
    end else begin
      capture_start <= 1'b0;
      if (start_request && can_start) begin
        filling <= 1'b1;
        fill_pair <= !pair_free_a;
        ref_finished <= 1'b0;
        obs_finished <= 1'b0;
        capture_start <= 1'b1;
        capture_pair <= !pair_free_a;
      end else if (fill_complete) begin
        filling <= 1'b0;
      end else begin
        ref_finished <= ref_finished | ref_done;
        obs_finished <= obs_finished | obs_done;
      end
    end
  end

  // Timestamp and frame of each pair
  // The trigger wins over a command in the same cycle and records its timestamp. A request is known only in its own
  // cycle, so these two gates open on the start condition itself rather than on a register of it. It is still a
  // decode of registers alone: the first sync stage, the command toggle and its copy, and the pair state.
  assign stamp_open[0] = start_request & can_start & pair_free_a;
  assign stamp_open[1] = start_request & can_start & !pair_free_a;

  for (genvar pair = 0; pair < 2; pair++) begin : g_stamp
    logic        stamp_clk;
    logic [31:0] timestamp;
    logic [6:0]  frame;

    orxeq_clock_gate u_gate (
      .clk     (clk),
      .enable  (stamp_open[pair]),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      timestamp <= trigger_request ? sync_timestamp : 32'd0;
      frame <= trigger_request ? sync_frame : 7'd0;
    end

    assign pair_timestamp[pair] = timestamp;
    assign pair_frame[pair] = frame;
  end

  always_comb begin
    pair_full_next = pair_full;
    if (!rst_n) begin
      pair_full_next = 2'b00;
    end else begin
      if (fill_complete) begin
        pair_full_next[fill_pair] = 1'b1;
      end
      if (free_job_pair) begin
        pair_full_next[job_pair] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_full <= pair_full_next;
    if (!rst_n) begin
      older_pair <= 1'b0;
    end else if (fill_complete) begin
      older_pair <= pair_waiting[!fill_pair] ? !fill_pair : fill_pair;
    end
  end

  assign st_capturing = filling;
  assign st_pairs_full = pair_full;

  // Stamp of the running job
  // The job's pair is freed when its last pair enters the output FIFO, and a capture started before FINISH reloads
  // that pair's stamp, so the job copies the stamp when it takes the pair.
  logic        job_stamp_clk;
  logic [31:0] job_timestamp;
  logic [6:0]  job_frame;

  orxeq_clock_gate u_job_stamp_gate (
    .clk     (clk),
    .enable  (take_pair),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (job_stamp_clk)
  );

  always_ff @(posedge job_stamp_clk) begin
    job_timestamp <= pair_timestamp[next_job_pair];
    job_frame <= pair_frame[next_job_pair];
  end

  // Job parameters

  logic [25:0]     tau;
  logic [31:0]     freq;
  logic [25:0]     saved_tau;
  logic [31:0]     saved_freq;
  logic [6*32-1:0] saved_taps;
  logic [47:0]     sweep_residual;
  logic [47:0]     previous_residual;
  logic            previous_valid;
  logic [24:0]     limit_low;
  logic [24:0]     limit_high;
  logic            high_greater;
  logic            high_equal;
  logic            low_greater;
  logic [47:0]     out_residual;
  logic [1:0]      refinements;
  logic [1:0]      lag_moves;
  logic [4:0]      align_pivots;
  logic [6:0]      filter_pivots;
  logic            converged;
  logic            was_singular;
  logic            not_converged;
  logic            diverged;
  logic            residual_rose;
  logic [3:0]      peak_job;
  logic            peak_zero;
  logic [25:0]     lag_step;
  logic [25:0]     tau_moved;
  logic [25:0]     tau_solved;
  logic            solve_converged;
  logic            muted;
  logic            refinement_ends;
  logic            lag_limit;

  // Bank enables
  logic            tau_load;
  logic            freq_load;
  logic            taps_load;
  logic            save_load;
  logic            results_load;
  logic            sweep_residual_open;
  logic            out_residual_open;

  // Divergence test R > R_prev + floor(R_prev / 4), in halves of 24 bits over four cycles to keep each step short.
  // Its inputs hold for thousands of cycles before DECIDE reads it, since the filter pass comes first in a sweep.
  // The four stages are clocked for four cycles after any input changes. Reset opens the gates of the input banks as
  // well, so they may load on the last reset edge, and the window therefore starts full.
  logic       compare_clk;
  logic [3:0] compare_window;
  logic       residual_change;
  logic       residual_rose_next;

  assign residual_change = sweep_residual_open | save_load | take_pair | state == DECIDE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_window <= 4'b1111;
    end else begin
      compare_window <= {compare_window[2:0], residual_change};
    end
  end

  orxeq_clock_gate u_compare_gate (
    .clk     (clk),
    .enable  (|compare_window),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (compare_clk)
  );

  assign residual_rose_next = previous_valid && (high_greater || (high_equal && low_greater));

  always_ff @(posedge compare_clk) begin
    limit_low <= {1'b0, previous_residual[23:0]} + {1'b0, previous_residual[25:2]};
    limit_high <= {1'b0, previous_residual[47:24]} + {3'd0, previous_residual[47:26]} + {24'd0, limit_low[24]};
    high_greater <= {1'b0, sweep_residual[47:24]} > limit_high;
    high_equal <= {1'b0, sweep_residual[47:24]} == limit_high;
    low_greater <= sweep_residual[23:0] > limit_low[23:0];
    residual_rose <= residual_rose_next;
  end

  // Solve outcome
  // The outcome of a solve is acted on a cycle after solve_done, from registered flags, because the solver's
  // flags cross the die and the decision fans out to most of the pass and search registers. The solver holds its
  // results until the next solve_start.
  logic solve_finished;
  logic converged_seen;
  logic muted_seen;

  assign solve_converged = step_small & freq_small & !pivot_fail[PIVOT_H1] & !pivot_fail[PIVOT_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_finished <= 1'b0;
    end else begin
      solve_finished <= solve_done;
    end
  end

  always_ff @(posedge clk) begin
    converged_seen <= solve_converged;
    muted_seen <= pivot_fail[PIVOT_H1];
  end

  assign lag_limit = lag_moves == MAX_COUNT;
  assign muted = muted_seen;
  assign refinement_ends = converged_seen | (refinements == MAX_COUNT);

  // The lag is job - 8, which in four bits is the job with its top bit inverted.
  assign lag_step = {{6{!peak_job[3]}}, !peak_job[3], peak_job[2:0], 16'd0};

  function automatic logic [25:0] add_tau(input logic [25:0] base, input logic [25:0] step);
    logic [26:0] sum;
    sum = {base[25], base} + {step[25], step};
    if (sum[26] != sum[25]) begin
      return sum[26] ? 26'h200_0000 : 26'h1FF_FFFF;
    end
    return sum[25:0];
  endfunction

  assign tau_moved = add_tau(tau, lag_step);
  assign tau_solved = add_tau(tau, tau_step);

  // Pass issue

  logic       pass_pending;
  logic       pass_held;
  logic [4:0] mac_pass;
  logic [5:0] job_base;
  logic       issue_sweep;
  logic       issue_output;
  logic       sweep_issued;
  logic       search_done;

  // The second MAC pass after the search waits for a peak at lag 0, so that a lag move can end the sweep early.
  assign pass_held = pass_kind == KIND_MAC && mac_pass == 5'(HELD_PASS) && !(search_done && peak_zero);
  assign pass_start = pass_pending & pass_ready & !pass_held;
  assign pass_pair = job_pair;
  assign pass_tau = tau;
  assign pass_freq = freq;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (pass_kind == KIND_MAC && job_base + 6'(lane) < 6'(JOBS)) begin
        pass_jobs[lane*6 +: 6] = job_base + 6'(lane);
      end else begin
        pass_jobs[lane*6 +: 6] = IDLE_JOB;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_pending <= 1'b0;
      pass_kind <= KIND_FILTER;
      mac_pass <= 5'd0;
      job_base <= 6'd0;
      sweep_issued <= 1'b0;
    end else if (issue_sweep) begin
      pass_pending <= 1'b1;
      pass_kind <= KIND_FILTER;
      mac_pass <= 5'd0;
      job_base <= 6'd0;
      sweep_issued <= 1'b0;
    end else if (issue_output) begin
      pass_pending <= 1'b1;
      pass_kind <= KIND_OUTPUT;
    end else if (pass_start) begin
      if (pass_kind == KIND_MAC) begin
        job_base <= job_base + 6'(LANES);
      end
      if (pass_kind == KIND_OUTPUT || mac_pass == 5'(MAC_PASSES)) begin
        pass_pending <= 1'b0;
        sweep_issued <= pass_kind != KIND_OUTPUT;
      end else begin
        mac_pass <= mac_pass + 5'd1;
      end
      pass_kind <= KIND_MAC;
    end
  end

  // Sweep results

  logic [6:0] corr_count;
  logic [5:0] system_count;
  logic       residual_seen;
  logic       output_last_seen;
  logic       out_residual_seen;
  logic       refinement_complete;
  logic       lag_complete;
  logic       sweep_complete;

  assign free_job_pair = fs_valid && fs_kind == KIND_OUTPUT && fs_index == 10'd1023;

  always_ff @(posedge clk) begin
    if (!rst_n || issue_sweep) begin
      corr_count <= 7'd0;
      system_count <= 6'd0;
      residual_seen <= 1'b0;
    end else begin
      if (corr_write) begin
        corr_count <= corr_count + 7'd1;
      end
      if (system_write) begin
        system_count <= system_count + 6'd1;
      end
      if (res_valid && res_kind == KIND_FILTER) begin
        residual_seen <= 1'b1;
      end
    end
  end

  // res_valid and res_kind are registers of the residual unit, so the two residual gates open straight from them.
  logic sweep_residual_clk;
  logic out_residual_clk;

  assign sweep_residual_open = res_valid && res_kind == KIND_FILTER;
  assign out_residual_open = res_valid && res_kind == KIND_OUTPUT;

  orxeq_clock_gate u_sweep_residual_gate (
    .clk     (clk),
    .enable  (sweep_residual_open),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (sweep_residual_clk)
  );

  always_ff @(posedge sweep_residual_clk) begin
    sweep_residual <= res_energy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || issue_output) begin
      output_last_seen <= 1'b0;
      out_residual_seen <= 1'b0;
    end else begin
      if (free_job_pair) begin
        output_last_seen <= 1'b1;
      end
      if (res_valid && res_kind == KIND_OUTPUT) begin
        out_residual_seen <= 1'b1;
      end
    end
  end

  orxeq_clock_gate u_out_residual_gate (
    .clk     (clk),
    .enable  (out_residual_open),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (out_residual_clk)
  );

  always_ff @(posedge out_residual_clk) begin
    out_residual <= res_energy;
  end

  assign refinement_complete = sweep_issued && system_count == SYSTEM_WORDS && search_done;
  assign lag_complete = search_done && !peak_zero && system_count == LAG_SYSTEM_WORDS;
  assign sweep_complete = (refinement_complete || lag_complete) && dump_idle && residual_seen;

  // Peak search over u_corr

  logic        search_run;
  logic        search_started;
  logic [5:0]  search_address;
  logic        read_valid;
  logic [3:0]  read_job;
  logic [1:0]  read_segment;
  logic        top_valid;
  logic [3:0]  top_job;
  logic [1:0]  top_segment;
  logic signed [15:0] top_re;
  logic signed [15:0] top_im;
  logic        part_valid;
  logic [3:0]  part_job;
  logic [1:0]  part_segment;
  logic signed [23:0] re_high;
  logic signed [24:0] re_low;
  logic signed [23:0] im_high;
  logic signed [24:0] im_low;
  logic        square_valid;
  logic [3:0]  square_job;
  logic [1:0]  square_segment;
  logic [31:0] re_square;
  logic [31:0] im_square;
  logic        segment_valid;
  logic [3:0]  segment_job;
  logic [1:0]  segment_index;
  logic [31:0] segment_metric;
  logic        lag_valid;
  logic [3:0]  lag_job;
  logic [33:0] lag_metric;
  logic [33:0] best_metric;
  logic [33:0] zero_metric;
  logic [3:0]  best_job;
  logic        compare_done;

  assign corr_read = search_run;
  assign corr_read_address = search_address;

  always_ff @(posedge clk) begin
    if (!rst_n || issue_sweep) begin
      search_run <= 1'b0;
      search_started <= 1'b0;
      search_address <= 6'd0;
    end else if (!search_started && corr_count == CORR_WORDS) begin
      search_run <= 1'b1;
      search_started <= 1'b1;
      search_address <= 6'd0;
    end else if (search_run) begin
      search_address <= search_address + 6'd1;
      if (search_address == 6'd63) begin
        search_run <= 1'b0;
      end
    end
  end

  // Pipeline valids
  always_ff @(posedge clk) begin
    if (!rst_n || issue_sweep) begin
      read_valid <= 1'b0;
      top_valid <= 1'b0;
      part_valid <= 1'b0;
      square_valid <= 1'b0;
      segment_valid <= 1'b0;
      lag_valid <= 1'b0;
    end else begin
      read_valid <= search_run;
      top_valid <= read_valid;
      part_valid <= top_valid;
      square_valid <= part_valid;
      segment_valid <= square_valid;
      lag_valid <= segment_valid && segment_index == 2'd3;
    end
  end

  // Stage clocks
  // Each stage after the read is clocked only while the stage before it holds a valid word.
  logic top_clk;
  logic part_clk;
  logic square_clk;
  logic segment_clk;
  logic lag_clk;
  logic zero_clk;
  logic zero_load;

  orxeq_clock_gate u_top_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (top_clk)
  );

  orxeq_clock_gate u_part_gate (
    .clk     (clk),
    .enable  (top_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (part_clk)
  );

  orxeq_clock_gate u_square_gate (
    .clk     (clk),
    .enable  (part_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (square_clk)
  );

  orxeq_clock_gate u_segment_gate (
    .clk     (clk),
    .enable  (square_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (segment_clk)
  );

  always_ff @(posedge clk) begin
    read_job <= search_address[5:2];
    read_segment <= search_address[1:0];
  end

  // Each 32-bit part is narrowed to 16 bits, rounded half to even and saturated
  function automatic logic [15:0] round_part(input logic [31:0] part);
    logic up;
    up = part[15] & ((part[14:0] != 15'd0) | part[16]);
    if (up && part[31:16] != 16'h7FFF) begin
      return part[31:16] + 16'd1;
    end
    return part[31:16];
  endfunction

  // Read data is valid in the cycle after the read edge
  always_ff @(posedge top_clk) begin
    top_job <= read_job;
    top_segment <= read_segment;
    top_re <= round_part(corr_read_data[31:0]);
    top_im <= round_part(corr_read_data[63:32]);
  end

  // Squares in two halves of eight bits
  always_ff @(posedge part_clk) begin
    part_job <= top_job;
    part_segment <= top_segment;
    re_high <= top_re * $signed(top_re[15:8]);
    re_low <= top_re * $signed({1'b0, top_re[7:0]});
    im_high <= top_im * $signed(top_im[15:8]);
    im_low <= top_im * $signed({1'b0, top_im[7:0]});
  end

  always_ff @(posedge square_clk) begin
    square_job <= part_job;
    square_segment <= part_segment;
    re_square <= 32'($signed({re_high, 8'd0}) + 32'(re_low));
    im_square <= 32'($signed({im_high, 8'd0}) + 32'(im_low));
  end

  always_ff @(posedge segment_clk) begin
    segment_job <= square_job;
    segment_index <= square_segment;
    segment_metric <= re_square + im_square;
  end

  // Metric of one lag over its four segments
  orxeq_clock_gate u_lag_gate (
    .clk     (clk),
    .enable  (segment_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (lag_clk)
  );

  always_ff @(posedge lag_clk) begin
    if (segment_index == 2'd0) begin
      lag_metric <= {2'd0, segment_metric};
    end else begin
      lag_metric <= lag_metric + {2'd0, segment_metric};
    end
    lag_job <= segment_job;
  end

  // First largest metric in lag order, with lag 0 winning a tie
  always_ff @(posedge clk) begin
    if (!rst_n || issue_sweep) begin
      best_metric <= 34'd0;
      best_job <= 4'd0;
      compare_done <= 1'b0;
      search_done <= 1'b0;
      peak_job <= LAG_ZERO_JOB;
      peak_zero <= 1'b1;
    end else begin
      if (lag_valid) begin
        if (lag_job == 4'd0 || lag_metric > best_metric) begin
          best_metric <= lag_metric;
          best_job <= lag_job;
        end
        compare_done <= lag_job == 4'd15;
      end
      if (compare_done && !search_done) begin
        search_done <= 1'b1;
        peak_job <= (zero_metric == best_metric) ? LAG_ZERO_JOB : best_job;
        peak_zero <= zero_metric == best_metric || best_job == LAG_ZERO_JOB;
      end
    end
  end

  // Metric of lag 0
  // zero_load is high exactly in the cycles with lag_valid set for job 8.
  always_ff @(posedge clk) begin
    zero_load <= rst_n && !issue_sweep && segment_valid && segment_index == 2'd3 && segment_job == LAG_ZERO_JOB;
  end

  orxeq_clock_gate u_zero_gate (
    .clk     (clk),
    .enable  (zero_load),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (zero_clk)
  );

  always_ff @(posedge zero_clk) begin
    zero_metric <= lag_metric;
  end

  // Iteration control

  logic align_done;
  logic filter_done;
  logic start_filter;

  assign align_done = state == ALIGN && solve_finished;
  assign filter_done = state == FILTER && solve_finished;
  assign start_filter = align_done && !muted && refinement_ends;
  assign issue_sweep = take_pair
                     || (state == DECIDE && !peak_zero && !lag_limit)
                     || (align_done && !muted && !refinement_ends);
  assign issue_output = (state == DECIDE && (peak_zero ? residual_rose : lag_limit))
                      || (align_done && muted)
                      || filter_done;

  state_t state_next;
  logic   in_job_next;
  logic   job_pair_next;
  logic   solve_start_next;
  logic   solve_kind_next;
  logic   solve_conjugate_next;

  always_comb begin
    state_next = state;
    in_job_next = in_job;
    job_pair_next = job_pair;
    solve_start_next = 1'b0;
    solve_kind_next = solve_kind;
    solve_conjugate_next = solve_conjugate;
    if (!rst_n) begin
      state_next = IDLE;
      in_job_next = 1'b0;
      job_pair_next = 1'b0;
      solve_kind_next = 1'b0;
      solve_conjugate_next = 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_pair) begin
            state_next = SWEEP;
            in_job_next = 1'b1;
            job_pair_next = next_job_pair;
          end
        end
        SWEEP: begin
          if (sweep_complete) begin
            state_next = DECIDE;
          end
        end
        DECIDE: begin
          if (issue_output) begin
            state_next = OUTPUT;
          end else if (issue_sweep) begin
            state_next = SWEEP;
          end else begin
            state_next = ALIGN;
            solve_start_next = 1'b1;
            solve_kind_next = 1'b0;
            solve_conjugate_next = 1'b1;
          end
        end
        ALIGN: begin
          if (issue_output) begin
            state_next = OUTPUT;
          end else if (issue_sweep) begin
            state_next = SWEEP;
          end else if (start_filter) begin
            state_next = FILTER;
            solve_start_next = 1'b1;
            solve_kind_next = 1'b1;
            solve_conjugate_next = !pivot_fail[PIVOT_G1];
          end
        end
        FILTER: begin
          if (issue_output) begin
            state_next = OUTPUT;
          end
        end
        OUTPUT: begin
          if (output_last_seen && out_residual_seen) begin
            state_next = FINISH;
          end
        end
        default: begin
          state_next = IDLE;
          in_job_next = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    in_job <= in_job_next;
    job_pair <= job_pair_next;
    solve_start <= solve_start_next;
    solve_kind <= solve_kind_next;
    solve_conjugate <= solve_conjugate_next;
  end

  assign solve_active = state == ALIGN || state == FILTER;
  assign st_busy = state != IDLE;

  // Bank enables, a cycle ahead
  // DECIDE follows a SWEEP cycle with the search done, in which neither peak_zero nor lag_moves can change, so
  // their present values stand for the DECIDE cycle.
  logic [1:0] waiting_next;
  logic       take_pair_next;
  logic       decide_next;
  logic       solve_finished_next;
  logic       align_done_next;
  logic       filter_done_next;
  logic [1:0] refinements_next;
  logic       align_step_next;
  logic       restore_next;

  assign waiting_next[0] = pair_full_next[0] & !(in_job_next & !job_pair_next);
  assign waiting_next[1] = pair_full_next[1] & !(in_job_next & job_pair_next);
  assign take_pair_next = state_next == IDLE && waiting_next != 2'b00;
  assign decide_next = state_next == DECIDE;
  assign solve_finished_next = rst_n & solve_done;
  assign align_done_next = state_next == ALIGN && solve_finished_next;
  assign filter_done_next = state_next == FILTER && solve_finished_next;
  assign refinements_next = take_pair ? 2'd0
                          : (state == DECIDE && peak_zero && !residual_rose) ? refinements + 2'd1
                          : refinements;
  assign align_step_next = align_done_next && !pivot_fail[PIVOT_H1]
                         && !(solve_converged || refinements_next == MAX_COUNT);
  assign restore_next = decide_next && peak_zero && residual_rose_next;

  always_ff @(posedge clk) begin
    tau_load <= take_pair_next || (decide_next && (peak_zero ? residual_rose_next : !lag_limit)) || align_step_next;
    freq_load <= take_pair_next || restore_next || align_step_next || filter_done_next;
    taps_load <= take_pair_next || restore_next || align_done_next || filter_done_next;
    save_load <= decide_next && peak_zero && !residual_rose_next;
    results_load <= state_next == FINISH;
  end

  // Parameter updates
  logic tau_clk;
  logic freq_clk;
  logic taps_clk;

  orxeq_clock_gate u_tau_gate (
    .clk     (clk),
    .enable  (tau_load),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (tau_clk)
  );

  orxeq_clock_gate u_freq_gate (
    .clk     (clk),
    .enable  (freq_load),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (freq_clk)
  );

  orxeq_clock_gate u_taps_gate (
    .clk     (clk),
    .enable  (taps_load),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (taps_clk)
  );

  always_ff @(posedge tau_clk) begin
    if (take_pair) begin
      tau <= cfg_delay_init;
    end else if (state == DECIDE) begin
      tau <= peak_zero ? saved_tau : tau_moved;
    end else begin
      tau <= tau_solved;
    end
  end

  always_ff @(posedge freq_clk) begin
    if (take_pair) begin
      freq <= cfg_freq_init;
    end else if (state == DECIDE) begin
      freq <= saved_freq;
    end else begin
      freq <= freq + freq_step;
    end
  end

  always_ff @(posedge taps_clk) begin
    if (take_pair) begin
      taps <= UNIT_TAPS;
    end else if (state == DECIDE) begin
      taps <= saved_taps;
    end else begin
      taps <= new_taps;
    end
  end

  // Parameters of the refinement sweep, for the divergence test of the next one
  logic save_clk;

  orxeq_clock_gate u_save_gate (
    .clk     (clk),
    .enable  (save_load),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (save_clk)
  );

  always_ff @(posedge save_clk) begin
    saved_tau <= tau;
    saved_freq <= freq;
    saved_taps <= taps;
    previous_residual <= sweep_residual;
  end

  always_ff @(posedge clk) begin
    if (take_pair) begin
      refinements <= 2'd0;
      lag_moves <= 2'd0;
      align_pivots <= 5'd0;
      filter_pivots <= 7'd0;
      previous_valid <= 1'b0;
      converged <= 1'b0;
      was_singular <= 1'b0;
      not_converged <= 1'b0;
      diverged <= 1'b0;
    end else if (state == DECIDE) begin
      if (!peak_zero) begin
        previous_valid <= 1'b0;
        if (lag_limit) begin
          not_converged <= 1'b1;
        end else begin
          lag_moves <= lag_moves + 2'd1;
        end
      end else if (residual_rose) begin
        diverged <= 1'b1;
      end else begin
        previous_valid <= 1'b1;
        refinements <= refinements + 2'd1;
      end
    end else if (align_done) begin
      was_singular <= was_singular | singular;
      align_pivots <= pivot_fail[4:0];
      if (muted) begin
        not_converged <= 1'b1;
      end else if (refinement_ends) begin
        converged <= converged_seen;
        not_converged <= !converged_seen;
      end
    end else if (filter_done) begin
      was_singular <= was_singular | singular;
      filter_pivots <= pivot_fail;
    end
  end

  // Results, stable from ev_done to the end of the next job
  // The result gate has its reset input tied off, because a core reset must leave the results alone. results_load
  // comes from the state a cycle earlier and can still be high at the first reset edge, so the reset closes the
  // gate too. The results then load exactly at the edge that raises ev_done.
  logic results_clk;
  logic results_open;

  assign results_open = results_load & rst_n;

  orxeq_clock_gate u_results_gate (
    .clk     (clk),
    .enable  (results_open),
    .scan_en (scan_en),
    .rst_n   (1'b1),
    .gclk    (results_clk)
  );

  always_ff @(posedge results_clk) begin
    res_delay <= tau;
    res_freq <= freq;
    res_taps <= taps;
    res_residual <= sweep_residual;
    res_out_residual <= out_residual;
    res_iterations <= refinements;
    res_lag_moves <= lag_moves;
    res_pivots <= {filter_pivots, 3'd0, align_pivots};
    res_flags <= {diverged, not_converged, was_singular, converged};
    res_timestamp <= job_timestamp;
    res_frame <= job_frame;
  end

  // Events, each held for two clk cycles
  // A core reset clears only the first stage, so an event raised at the edge before the reset still lasts two
  // cycles and meets a lite_clk edge. Two reset edges clear both stages.
  logic [4:0] event_pulse;
  logic [4:0] event_first;
  logic [4:0] event_second;

  assign event_pulse[0] = state == FINISH;
  assign event_pulse[1] = state == FINISH && was_singular;
  assign event_pulse[2] = state == FINISH && not_converged;
  assign event_pulse[3] = state == FINISH && diverged;
  assign event_pulse[4] = overrun;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_first <= 5'd0;
    end else begin
      event_first <= event_pulse;
    end
  end

  always_ff @(posedge clk) begin
    event_second <= event_first;
  end

  assign ev_done = event_first[0] | event_second[0];
  assign ev_singular = event_first[1] | event_second[1];
  assign ev_not_converged = event_first[2] | event_second[2];
  assign ev_diverged = event_first[3] | event_second[3];
  assign ev_overrun = event_first[4] | event_second[4];

endmodule
