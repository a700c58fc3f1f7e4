// Job sequencer: capture pairs, sweeps, peak search, solves and output pass.
// Capture requests from the command toggle or a qualified sync trigger fill the free pair, and a job runs on the
// oldest full pair. Each sweep is a filter pass with the last alignment taps followed by the MAC passes, while the
// peak search reads u_corr. A peak off lag 0 moves the integer delay, otherwise the sweep is a refinement and the
// solver runs the alignment solve, and in the refinement that ends the job also the filter solve, before the output
// pass streams the pair and the results and events go to the register block.

module orxeq_sequencer #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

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
  /* verilator lint_off UNUSEDSIGNAL */
  // The peak metric takes the top 16 bits of each 32-bit part.
  input  logic [63:0]          corr_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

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

  // The trigger wins over a command in the same cycle and records its timestamp.
  always_ff @(posedge clk) begin
    if (start_request && can_start) begin
      pair_timestamp[!pair_free_a] <= trigger_request ? sync_timestamp : 32'd0;
      pair_frame[!pair_free_a] <= trigger_request ? sync_frame : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_full <= 2'b00;
      older_pair <= 1'b0;
    end else begin
      if (fill_complete) begin
        pair_full[fill_pair] <= 1'b1;
        older_pair <= pair_waiting[!fill_pair] ? !fill_pair : fill_pair;
      end
      if (free_job_pair) begin
        pair_full[job_pair] <= 1'b0;
      end
    end
  end

  assign st_capturing = filling;
  assign st_pairs_full = pair_full;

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

  // Divergence test R > R_prev + floor(R_prev / 4), in halves of 24 bits over four cycles to keep each step short.
  // Its inputs hold for thousands of cycles before DECIDE reads it, since the filter pass comes first in a sweep.
  always_ff @(posedge clk) begin
    limit_low <= {1'b0, previous_residual[23:0]} + {1'b0, previous_residual[25:2]};
    limit_high <= {1'b0, previous_residual[47:24]} + {3'd0, previous_residual[47:26]} + {24'd0, limit_low[24]};
    high_greater <= {1'b0, sweep_residual[47:24]} > limit_high;
    high_equal <= {1'b0, sweep_residual[47:24]} == limit_high;
    low_greater <= sweep_residual[23:0] > limit_low[23:0];
    residual_rose <= previous_valid && (high_greater || (high_equal && low_greater));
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

  always_ff @(posedge clk) begin
    if (res_valid && res_kind == KIND_FILTER) begin
      sweep_residual <= res_energy;
    end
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

  always_ff @(posedge clk) begin
    if (res_valid && res_kind == KIND_OUTPUT) begin
      out_residual <= res_energy;
    end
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

  // Read data is valid in the cycle after the read edge
  always_ff @(posedge clk) begin
    read_job <= search_address[5:2];
    read_segment <= search_address[1:0];
    top_job <= read_job;
    top_segment <= read_segment;
    top_re <= corr_read_data[31:16];
    top_im <= corr_read_data[63:48];
  end

  // Squares in two halves of eight bits
  always_ff @(posedge clk) begin
    part_job <= top_job;
    part_segment <= top_segment;
    re_high <= top_re * $signed(top_re[15:8]);
    re_low <= top_re * $signed({1'b0, top_re[7:0]});
    im_high <= top_im * $signed(top_im[15:8]);
    im_low <= top_im * $signed({1'b0, top_im[7:0]});
  end

  always_ff @(posedge clk) begin
    square_job <= part_job;
    square_segment <= part_segment;
    re_square <= 32'($signed({re_high, 8'd0}) + 32'(re_low));
    im_square <= 32'($signed({im_high, 8'd0}) + 32'(im_low));
  end

  always_ff @(posedge clk) begin
    segment_job <= square_job;
    segment_index <= square_segment;
    segment_metric <= re_square + im_square;
  end

  // Metric of one lag over its four segments
  always_ff @(posedge clk) begin
    if (segment_valid) begin
      if (segment_index == 2'd0) begin
        lag_metric <= {2'd0, segment_metric};
      end else begin
        lag_metric <= lag_metric + {2'd0, segment_metric};
      end
      lag_job <= segment_job;
    end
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

  always_ff @(posedge clk) begin
    if (lag_valid && lag_job == LAG_ZERO_JOB) begin
      zero_metric <= lag_metric;
    end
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      in_job <= 1'b0;
      job_pair <= 1'b0;
      solve_start <= 1'b0;
      solve_kind <= 1'b0;
      solve_conjugate <= 1'b0;
    end else begin
      solve_start <= 1'b0;
      case (state)
        IDLE: begin
          if (take_pair) begin
            state <= SWEEP;
            in_job <= 1'b1;
            job_pair <= next_job_pair;
          end
        end
        SWEEP: begin
          if (sweep_complete) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (issue_output) begin
            state <= OUTPUT;
          end else if (issue_sweep) begin
            state <= SWEEP;
          end else begin
            state <= ALIGN;
            solve_start <= 1'b1;
            solve_kind <= 1'b0;
            solve_conjugate <= 1'b1;
          end
        end
        ALIGN: begin
          if (issue_output) begin
            state <= OUTPUT;
          end else if (issue_sweep) begin
            state <= SWEEP;
          end else if (start_filter) begin
            state <= FILTER;
            solve_start <= 1'b1;
            solve_kind <= 1'b1;
            solve_conjugate <= !pivot_fail[PIVOT_G1];
          end
        end
        FILTER: begin
          if (issue_output) begin
            state <= OUTPUT;
          end
        end
        OUTPUT: begin
          if (output_last_seen && out_residual_seen) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          in_job <= 1'b0;
        end
      endcase
    end
  end

  assign solve_active = state == ALIGN || state == FILTER;
  assign st_busy = state != IDLE;

  // Parameter updates
  always_ff @(posedge clk) begin
    if (take_pair) begin
      tau <= cfg_delay_init;
      freq <= cfg_freq_init;
      taps <= UNIT_TAPS;
    end else if (state == DECIDE) begin
      if (!peak_zero) begin
        if (!lag_limit) begin
          tau <= tau_moved;
        end
      end else if (residual_rose) begin
        tau <= saved_tau;
        freq <= saved_freq;
        taps <= saved_taps;
      end
    end else if (align_done) begin
      taps <= new_taps;
      if (!muted && !refinement_ends) begin
        tau <= tau_solved;
        freq <= freq + freq_step;
      end
    end else if (filter_done) begin
      taps <= new_taps;
      freq <= freq + freq_step;
    end
  end

  // Parameters of the refinement sweep, for the divergence test of the next one
  always_ff @(posedge clk) begin
    if (state == DECIDE && peak_zero && !residual_rose) begin
      saved_tau <= tau;
      saved_freq <= freq;
      saved_taps <= taps;
      previous_residual <= sweep_residual;
    end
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
  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      res_delay <= tau;
      res_freq <= freq;
      res_taps <= taps;
      res_residual <= sweep_residual;
      res_out_residual <= out_residual;
      res_iterations <= refinements;
      res_lag_moves <= lag_moves;
      res_pivots <= {filter_pivots, 3'd0, align_pivots};
      res_flags <= {diverged, not_converged, was_singular, converged};
      res_timestamp <= pair_timestamp[job_pair];
      res_frame <= pair_frame[job_pair];
    end
  end

  // Events, each held for two clk cycles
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
      event_second <= 5'd0;
    end else begin
      event_first <= event_pulse;
      event_second <= event_first;
    end
  end

  assign ev_done = event_first[0] | event_second[0];
  assign ev_singular = event_first[1] | event_second[1];
  assign ev_not_converged = event_first[2] | event_second[2];
  assign ev_diverged = event_first[3] | event_second[3];
  assign ev_overrun = event_first[4] | event_second[4];

endmodule
