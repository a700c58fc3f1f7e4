// ORXEQ top level

module orxeq #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        lite_clk,
  input  logic        rst_n,
  input  logic        lite_rst_n,

  input  logic [31:0] s_ref_tdata,
  input  logic        s_ref_tvalid,
  output logic        s_ref_tready,
  input  logic [31:0] s_obs_tdata,
  input  logic        s_obs_tvalid,
  output logic        s_obs_tready,

  input  logic [11:0] s_lite_awaddr,
  input  logic        s_lite_awvalid,
  output logic        s_lite_awready,
  input  logic [31:0] s_lite_wdata,
  input  logic [3:0]  s_lite_wstrb,
  input  logic        s_lite_wvalid,
  output logic        s_lite_wready,
  output logic [1:0]  s_lite_bresp,
  output logic        s_lite_bvalid,
  input  logic        s_lite_bready,
  input  logic [11:0] s_lite_araddr,
  input  logic        s_lite_arvalid,
  output logic        s_lite_arready,
  output logic [31:0] s_lite_rdata,
  output logic [1:0]  s_lite_rresp,
  output logic        s_lite_rvalid,
  input  logic        s_lite_rready,

  output logic [63:0] m_out_tdata,
  output logic        m_out_tvalid,
  input  logic        m_out_tready,
  output logic        m_out_tuser,
  output logic        m_out_tlast,

  output logic        irq,

  input  logic [39:0] sync_s_i,
  output logic [39:0] sync_n_o,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after placement, so the RTL leaves scan_in open.
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // Resets

  logic core_rst_n;
  logic core_rst_n_early;
  logic lite_rst_n_sync;
  logic lite_rst_n_early;

  orxeq_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n),
    .rst_n_early (core_rst_n_early)
  );

  orxeq_reset_sync u_lite_reset_sync (
    .clk        (lite_clk),
    .rst_n      (lite_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (lite_rst_n_sync),
    .rst_n_early (lite_rst_n_early)
  );

  // Sync bus

  logic        sync_trigger;
  logic [31:0] sync_timestamp;
  logic [6:0]  sync_frame;

  orxeq_sync_pipe u_sync_pipe (
    .clk            (clk),
    .sync_s_i       (sync_s_i),
    .sync_n_o       (sync_n_o),
    .sync_trigger   (sync_trigger),
    .sync_timestamp (sync_timestamp),
    .sync_frame     (sync_frame)
  );

  // Register block

  logic         cmd_capture;
  logic         cfg_sync_arm;
  logic         cfg_frame_match_en;
  logic [6:0]   cfg_frame_match;
  logic [25:0]  cfg_delay_init;
  logic [31:0]  cfg_freq_init;
  logic         lite_in_reset;
  logic         ev_done;
  logic         ev_singular;
  logic         ev_not_converged;
  logic         ev_diverged;
  logic         ev_overrun;
  logic         st_busy;
  logic         st_capturing;
  logic [1:0]   st_pairs_full;
  logic [25:0]  res_delay;
  logic [31:0]  res_freq;
  logic [191:0] res_taps;
  logic [47:0]  res_residual;
  logic [47:0]  res_out_residual;
  logic [1:0]   res_iterations;
  logic [1:0]   res_lag_moves;
  logic [14:0]  res_pivots;
  logic [3:0]   res_flags;
  logic [31:0]  res_timestamp;
  logic [6:0]   res_frame;

  orxeq_lite_regs u_lite_regs (
    .lite_clk           (lite_clk),
    .lite_rst_n         (lite_rst_n_sync),
    .lite_rst_n_early   (lite_rst_n_early),
    .s_lite_awaddr      (s_lite_awaddr),
    .s_lite_awvalid     (s_lite_awvalid),
    .s_lite_awready     (s_lite_awready),
    .s_lite_wdata       (s_lite_wdata),
    .s_lite_wstrb       (s_lite_wstrb),
    .s_lite_wvalid      (s_lite_wvalid),
    .s_lite_wready      (s_lite_wready),
    .s_lite_bresp       (s_lite_bresp),
    .s_lite_bvalid      (s_lite_bvalid),
    .s_lite_bready      (s_lite_bready),
    .s_lite_araddr      (s_lite_araddr),
    .s_lite_arvalid     (s_lite_arvalid),
    .s_lite_arready     (s_lite_arready),
    .s_lite_rdata       (s_lite_rdata),
    .s_lite_rresp       (s_lite_rresp),
    .s_lite_rvalid      (s_lite_rvalid),
    .s_lite_rready      (s_lite_rready),
    .irq                (irq),
    .cmd_capture        (cmd_capture),
    .cfg_sync_arm       (cfg_sync_arm),
    .cfg_frame_match_en (cfg_frame_match_en),
    .cfg_frame_match    (cfg_frame_match),
    .cfg_delay_init     (cfg_delay_init),
    .cfg_freq_init      (cfg_freq_init),
    .lite_in_reset      (lite_in_reset),
    .ev_done            (ev_done),
    .ev_singular        (ev_singular),
    .ev_not_converged   (ev_not_converged),
    .ev_diverged        (ev_diverged),
    .ev_overrun         (ev_overrun),
    .st_busy            (st_busy),
    .st_capturing       (st_capturing),
    .st_pairs_full      (st_pairs_full),
    .res_delay          (res_delay),
    .res_freq           (res_freq),
    .res_taps           (res_taps),
    .res_residual       (res_residual),
    .res_out_residual   (res_out_residual),
    .res_iterations     (res_iterations),
    .res_lag_moves      (res_lag_moves),
    .res_pivots         (res_pivots),
    .res_flags          (res_flags),
    .res_timestamp      (res_timestamp),
    .res_frame          (res_frame),
    .core_in_reset      (!core_rst_n)
  );

  // Captures

  logic         capture_start;
  logic         capture_pair;
  logic         ref_done;
  logic         obs_done;
  logic         ref_write_a;
  logic         ref_write_b;
  logic [7:0]   ref_write_address;
  logic [127:0] ref_write_data;
  logic         obs_write_a;
  logic         obs_write_b;
  logic [7:0]   obs_write_address;
  logic [127:0] obs_write_data;

  /* verilator lint_off PINCONNECTEMPTY */
  // The sequencer keeps its own capture state, so the units' capturing levels are left open.
  orxeq_capture u_ref_capture (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_early   (core_rst_n_early),
    .scan_en       (scan_en),
    .s_tdata       (s_ref_tdata),
    .s_tvalid      (s_ref_tvalid),
    .s_tready      (s_ref_tready),
    .start         (capture_start),
    .start_pair    (capture_pair),
    .capturing     (),
    .done          (ref_done),
    .write_a       (ref_write_a),
    .write_b       (ref_write_b),
    .write_address (ref_write_address),
    .write_data    (ref_write_data)
  );

  orxeq_capture u_obs_capture (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_early   (core_rst_n_early),
    .scan_en       (scan_en),
    .s_tdata       (s_obs_tdata),
    .s_tvalid      (s_obs_tvalid),
    .s_tready      (s_obs_tready),
    .start         (capture_start),
    .start_pair    (capture_pair),
    .capturing     (),
    .done          (obs_done),
    .write_a       (obs_write_a),
    .write_b       (obs_write_b),
    .write_address (obs_write_address),
    .write_data    (obs_write_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Capture banks. The capture writes the pair being filled and the front end reads the pair of the job,
  // which the sequencer never lets coincide.

  logic         job_pair;
  logic         ref_read;
  logic [7:0]   ref_read_address;
  logic [127:0] ref_read_data;
  logic         obs_read;
  logic [7:0]   obs_read_address;
  logic [127:0] obs_read_data;
  logic [127:0] ref_a_data;
  logic [127:0] ref_b_data;
  logic [127:0] obs_a_data;
  logic [127:0] obs_b_data;

  orxeq_sram_capture u_ref_a (
    .clk          (clk),
    .enable       (ref_write_a | (ref_read & !job_pair)),
    .write_enable (ref_write_a),
    .address      (ref_write_a ? ref_write_address : ref_read_address),
    .write_data   (ref_write_data),
    .read_data    (ref_a_data)
  );

  orxeq_sram_capture u_ref_b (
    .clk          (clk),
    .enable       (ref_write_b | (ref_read & job_pair)),
    .write_enable (ref_write_b),
    .address      (ref_write_b ? ref_write_address : ref_read_address),
    .write_data   (ref_write_data),
    .read_data    (ref_b_data)
  );

  orxeq_sram_capture u_obs_a (
    .clk          (clk),
    .enable       (obs_write_a | (obs_read & !job_pair)),
    .write_enable (obs_write_a),
    .address      (obs_write_a ? obs_write_address : obs_read_address),
    .write_data   (obs_write_data),
    .read_data    (obs_a_data)
  );

  orxeq_sram_capture u_obs_b (
    .clk          (clk),
    .enable       (obs_write_b | (obs_read & job_pair)),
    .write_enable (obs_write_b),
    .address      (obs_write_b ? obs_write_address : obs_read_address),
    .write_data   (obs_write_data),
    .read_data    (obs_b_data)
  );

  assign ref_read_data = job_pair ? ref_b_data : ref_a_data;
  assign obs_read_data = job_pair ? obs_b_data : obs_a_data;

  // Front end

  logic                 pass_start;
  logic                 pass_ready;
  logic [1:0]           pass_kind;
  logic [LANES*6-1:0]   pass_jobs;
  logic                 pass_pair;
  logic [25:0]          pass_tau;
  logic [31:0]          pass_freq;
  logic                 out_pop;
  logic                 op_valid;
  logic [1:0]           op_kind;
  logic                 op_phase;
  logic [9:0]           op_index;
  logic [LANES*6-1:0]   op_jobs;
  logic [31:0]          op_xd;
  logic [31:0]          op_deriv;
  logic [31:0]          op_weighted;
  logic [17*32-1:0]     op_window;
  logic                 op_inside;

  orxeq_frontend #(
    .LANES (LANES)
  ) u_frontend (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pass_start  (pass_start),
    .pass_ready  (pass_ready),
    .pass_kind   (pass_kind),
    .pass_jobs   (pass_jobs),
    .pass_pair   (pass_pair),
    .pass_tau    (pass_tau),
    .pass_freq   (pass_freq),
    .ref_rd_en   (ref_read),
    .ref_rd_addr (ref_read_address),
    .ref_rd_data (ref_read_data),
    .obs_rd_en   (obs_read),
    .obs_rd_addr (obs_read_address),
    .obs_rd_data (obs_read_data),
    .out_pop     (out_pop),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_phase    (op_phase),
    .op_index    (op_index),
    .op_jobs     (op_jobs),
    .op_xd       (op_xd),
    .op_deriv    (op_deriv),
    .op_weighted (op_weighted),
    .op_window   (op_window),
    .op_inside   (op_inside)
  );

  // Lanes

  logic [6*32-1:0]    taps;
  logic [LANES-1:0]   seg_valid;
  logic [LANES*6-1:0] seg_job;
  logic [LANES*2-1:0] seg_index;
  logic [LANES*40-1:0] seg_re;
  logic [LANES*40-1:0] seg_im;
  logic [LANES*36-1:0] part_re;
  logic [LANES*36-1:0] part_im;

  /* verilator lint_off UNUSEDSIGNAL */
  // The lanes run in step in filter and output passes, so the sample tags of lane 0 stand for all of them.
  logic [LANES-1:0]   part_valid;
  logic [LANES*10-1:0] part_index;
  logic [LANES*2-1:0] part_kind;
  logic [LANES*32-1:0] part_xd;
  logic [LANES-1:0]   part_inside;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    orxeq_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .op_valid    (op_valid),
      .op_kind     (op_kind),
      .op_phase    (op_phase),
      .op_index    (op_index),
      .op_jobs     (op_jobs),
      .op_xd       (op_xd),
      .op_deriv    (op_deriv),
      .op_weighted (op_weighted),
      .op_window   (op_window),
      .op_inside   (op_inside),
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

  // Filter sum and residual

  logic        fs_valid;
  logic [9:0]  fs_index;
  logic [1:0]  fs_kind;
  logic [31:0] fs_yf;
  logic [31:0] fs_xd;
  logic        fs_inside;
  logic        res_valid;
  logic [1:0]  res_kind;
  logic [47:0] res_energy;

  orxeq_filter_sum #(
    .LANES (LANES)
  ) u_filter_sum (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .part_valid  (part_valid[0]),
    .part_index  (part_index[9:0]),
    .part_kind   (part_kind[1:0]),
    .part_xd     (part_xd[31:0]),
    .part_inside (part_inside[0]),
    .part_re     (part_re),
    .part_im     (part_im),
    .fs_valid    (fs_valid),
    .fs_index    (fs_index),
    .fs_kind     (fs_kind),
    .fs_yf       (fs_yf),
    .fs_xd       (fs_xd),
    .fs_inside   (fs_inside)
  );

  orxeq_residual u_residual (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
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

  // Output stream

  orxeq_output u_output (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_n_early  (core_rst_n_early),
    .scan_en      (scan_en),
    .fs_valid     (fs_valid),
    .fs_index     (fs_index),
    .fs_kind      (fs_kind),
    .fs_yf        (fs_yf),
    .fs_xd        (fs_xd),
    .m_out_tdata  (m_out_tdata),
    .m_out_tvalid (m_out_tvalid),
    .m_out_tready (m_out_tready),
    .m_out_tuser  (m_out_tuser),
    .m_out_tlast  (m_out_tlast),
    .out_pop      (out_pop)
  );

  // Dump and memories of the sweep

  logic        corr_write;
  logic [5:0]  corr_write_address;
  logic [63:0] corr_write_data;
  logic        corr_read;
  logic [5:0]  corr_read_address;
  logic [63:0] corr_read_data;
  logic        dump_write;
  logic [6:0]  dump_address;
  logic [63:0] dump_data;
  logic        dump_idle;

  orxeq_dump #(
    .LANES (LANES)
  ) u_dump (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .seg_valid  (seg_valid),
    .seg_job    (seg_job),
    .seg_index  (seg_index),
    .seg_re     (seg_re),
    .seg_im     (seg_im),
    .corr_wen   (corr_write),
    .corr_waddr (corr_write_address),
    .corr_wdata (corr_write_data),
    .sys_wen    (dump_write),
    .sys_waddr  (dump_address),
    .sys_wdata  (dump_data),
    .dump_idle  (dump_idle)
  );

  orxeq_sram_corr u_corr (
    .clk           (clk),
    .read_enable   (corr_read),
    .read_address  (corr_read_address),
    .read_data     (corr_read_data),
    .write_enable  (corr_write),
    .write_address (corr_write_address),
    .write_data    (corr_write_data)
  );

  // u_system belongs to the dump during passes and to the solver during the solve

  logic        solve_active;
  logic        solver_enable;
  logic        solver_write;
  logic [6:0]  solver_address;
  logic [63:0] solver_data;
  logic [63:0] system_read_data;

  orxeq_sram_system u_system (
    .clk          (clk),
    .enable       (solve_active ? solver_enable : dump_write),
    .write_enable (solve_active ? solver_write : dump_write),
    .address      (solve_active ? solver_address : dump_address),
    .write_data   (solve_active ? solver_data : dump_data),
    .read_data    (system_read_data)
  );

  // Solver, clocked only during the solve

  logic         solver_clk;
  logic         solve_start;
  logic         solve_kind;
  logic         solve_conjugate;
  logic         solve_done;
  logic [191:0] new_taps;
  logic [25:0]  tau_step;
  logic [31:0]  freq_step;
  logic         step_small;
  logic         freq_small;
  logic [6:0]   pivot_fail;
  logic         singular;

  orxeq_clock_gate u_solver_clock_gate (
    .clk     (clk),
    .enable  (solve_active),
    .scan_en (scan_en),
    .rst_n   (core_rst_n),
    .gclk    (solver_clk)
  );

  orxeq_solver u_solver (
    .clk             (solver_clk),
    .rst_n           (core_rst_n),
    .solve_start     (solve_start),
    .solve_kind      (solve_kind),
    .solve_conjugate (solve_conjugate),
    .solve_done      (solve_done),
    .new_taps        (new_taps),
    .tau_step        (tau_step),
    .freq_step       (freq_step),
    .step_small      (step_small),
    .freq_small      (freq_small),
    .pivot_fail      (pivot_fail),
    .singular        (singular),
    .sys_en          (solver_enable),
    .sys_wen         (solver_write),
    .sys_addr        (solver_address),
    .sys_wdata       (solver_data),
    .sys_rdata       (system_read_data)
  );

  // Sequencer

  orxeq_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cmd_capture        (cmd_capture),
    .cfg_sync_arm       (cfg_sync_arm),
    .cfg_frame_match_en (cfg_frame_match_en),
    .cfg_frame_match    (cfg_frame_match),
    .cfg_delay_init     (cfg_delay_init),
    .cfg_freq_init      (cfg_freq_init),
    .lite_in_reset      (lite_in_reset),
    .sync_trigger       (sync_trigger),
    .sync_timestamp     (sync_timestamp),
    .sync_frame         (sync_frame),
    .capture_start      (capture_start),
    .capture_pair       (capture_pair),
    .ref_done           (ref_done),
    .obs_done           (obs_done),
    .job_pair           (job_pair),
    .pass_start         (pass_start),
    .pass_ready         (pass_ready),
    .pass_kind          (pass_kind),
    .pass_jobs          (pass_jobs),
    .pass_pair          (pass_pair),
    .pass_tau           (pass_tau),
    .pass_freq          (pass_freq),
    .taps               (taps),
    .fs_valid           (fs_valid),
    .fs_kind            (fs_kind),
    .fs_index           (fs_index),
    .res_valid          (res_valid),
    .res_kind           (res_kind),
    .res_energy         (res_energy),
    .corr_write         (corr_write),
    .system_write       (dump_write),
    .dump_idle          (dump_idle),
    .corr_read          (corr_read),
    .corr_read_address  (corr_read_address),
    .corr_read_data     (corr_read_data),
    .solve_start        (solve_start),
    .solve_kind         (solve_kind),
    .solve_conjugate    (solve_conjugate),
    .solve_active       (solve_active),
    .solve_done         (solve_done),
    .new_taps           (new_taps),
    .tau_step           (tau_step),
    .freq_step          (freq_step),
    .step_small         (step_small),
    .freq_small         (freq_small),
    .pivot_fail         (pivot_fail),
    .singular           (singular),
    .ev_done            (ev_done),
    .ev_singular        (ev_singular),
    .ev_not_converged   (ev_not_converged),
    .ev_diverged        (ev_diverged),
    .ev_overrun         (ev_overrun),
    .st_busy            (st_busy),
    .st_capturing       (st_capturing),
    .st_pairs_full      (st_pairs_full),
    .res_delay          (res_delay),
    .res_freq           (res_freq),
    .res_taps           (res_taps),
    .res_residual       (res_residual),
    .res_out_residual   (res_out_residual),
    .res_iterations     (res_iterations),
    .res_lag_moves      (res_lag_moves),
    .res_pivots         (res_pivots),
    .res_flags          (res_flags),
    .res_timestamp      (res_timestamp),
    .res_frame          (res_frame)
  );

endmodule
