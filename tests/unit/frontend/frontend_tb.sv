// Unit testbench of orxeq_frontend: loads one capture pair, runs a list of passes, logs the operand bus

module frontend_tb;

  localparam int LANES = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.47059 clk = ~clk;

  // front end
  logic                 pass_start = 1'b0;
  logic                 pass_ready;
  logic [1:0]           pass_kind = '0;
  logic [LANES*6-1:0]   pass_jobs = '0;
  logic [25:0]          pass_tau = '0;
  logic [31:0]          pass_freq = '0;
  logic                 ref_rd_en;
  logic [7:0]           ref_rd_addr;
  logic [127:0]         ref_rd_data;
  logic                 obs_rd_en;
  logic [7:0]           obs_rd_addr;
  logic [127:0]         obs_rd_data;
  logic                 out_pop = 1'b0;
  logic                 op_valid;
  logic [1:0]           op_kind;
  logic                 op_phase;
  logic [9:0]           op_index;
  logic                 op_inside;
  logic [LANES*6-1:0]   op_jobs;
  logic [31:0]          op_xd;
  logic [31:0]          op_deriv;
  logic [31:0]          op_weighted;
  logic [17*32-1:0]     op_window;

  orxeq_frontend #(.LANES(LANES)) dut (
      .clk, .rst_n, .pass_start, .pass_ready, .pass_kind, .pass_jobs, .pass_pair(1'b0), .pass_tau,
      .pass_freq, .ref_rd_en, .ref_rd_addr, .ref_rd_data, .obs_rd_en, .obs_rd_addr, .obs_rd_data,
      .out_pop, .op_valid, .op_kind, .op_phase, .op_index, .op_inside, .op_jobs, .op_xd, .op_deriv,
      .op_weighted, .op_window
  );

  // banks, written by the bench before the passes
  logic         loading = 1'b1;
  logic [7:0]   load_addr = '0;
  logic [127:0] ref_words [256];
  logic [127:0] obs_words [256];

  fakeram_256x128 u_ref (
      .clk, .ce_in(loading || ref_rd_en), .we_in(loading), .addr_in(loading ? load_addr : ref_rd_addr),
      .wd_in(ref_words[load_addr]), .rd_out(ref_rd_data)
  );

  fakeram_256x128 u_obs (
      .clk, .ce_in(loading || obs_rd_en), .we_in(loading), .addr_in(loading ? load_addr : obs_rd_addr),
      .wd_in(obs_words[load_addr]), .rd_out(obs_rd_data)
  );

  // output FIFO stand-in: a pair enters six cycles after its second slot and leaves at random
  int unsigned cycle = 0;
  int          issued = 0;
  int          popped = 0;
  int          most_in_flight = 0;
  int          arrivals [$];
  int          stall_percent = 0;
  int          log_file;
  int          errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    out_pop <= 1'b0;
    if (rst_n && op_valid) begin
      $fwrite(log_file, "%0d %0d %0d %0d %0d %h %h %h %h %h\n", cycle, op_kind, op_phase, op_index, op_inside,
              op_jobs, op_xd, op_deriv, op_weighted, op_window);
      if (op_kind == 2'd2 && !op_phase) begin
        issued = issued + 1;
        if (issued - popped > most_in_flight) most_in_flight = issued - popped;
        if (issued - popped > 16) begin
          $display("ERROR cycle %0d: %0d samples in flight", cycle, issued - popped);
          errors = errors + 1;
        end
      end
      if (op_kind == 2'd2 && op_phase) arrivals.push_back(cycle + 6);
    end
    if (arrivals.size() > 0 && arrivals[0] <= cycle && $urandom_range(99) >= stall_percent) begin
      void'(arrivals.pop_front());
      popped = popped + 1;
      out_pop <= 1'b1;
    end
  end

  // pass list: kind jobs tau freq wait
  initial begin
    string case_dir;
    int    pass_file;
    int    kind;
    int    jobs;
    int    tau;
    int    freq;
    int    wait_cycles;
    int    idle;

    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case");
    void'($value$plusargs("stall=%d", stall_percent));
    $readmemh({case_dir, "/ref.hex"}, ref_words);
    $readmemh({case_dir, "/obs.hex"}, obs_words);
    log_file = $fopen({case_dir, "/slots.log"}, "w");

    for (int k = 0; k < 256; k++) begin
      load_addr = 8'(k);
      @(posedge clk);
      #0.1;
    end
    loading = 1'b0;
    repeat (5) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (3) @(posedge clk);

    pass_file = $fopen({case_dir, "/passes.txt"}, "r");
    while ($fscanf(pass_file, "%d %h %h %h %d", kind, jobs, tau, freq, wait_cycles) == 5) begin
      #0.1;
      while (!pass_ready) begin
        @(posedge clk);
        #0.1;
      end
      repeat (wait_cycles) @(posedge clk);
      #0.1;
      pass_kind  = 2'(kind);
      pass_jobs  = 18'(jobs);
      pass_tau   = 26'(tau);
      pass_freq  = 32'(freq);
      pass_start = 1'b1;
      @(posedge clk);
      #0.1 pass_start = 1'b0;
      pass_kind = 2'(kind + 1);
      pass_tau  = 26'(~tau);
      pass_freq = ~32'(freq);
    end

    idle = 0;
    while (idle < 200) begin
      @(posedge clk);
      idle = op_valid ? 0 : idle + 1;
    end
    $fclose(log_file);
    $display("most in flight %0d", most_in_flight);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
