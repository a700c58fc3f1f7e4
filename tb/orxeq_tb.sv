// Top-level testbench of orxeq, checked against the model's vectors in tests/cases
module orxeq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_DELAY_INIT = 12'h020;
  localparam logic [11:0] ADDR_FREQ_INIT = 12'h024;
  localparam logic [11:0] ADDR_DELAY = 12'h040;
  localparam logic [11:0] ADDR_FREQ = 12'h044;
  localparam logic [11:0] ADDR_RESULT = 12'h048;
  localparam logic [11:0] ADDR_RESIDUAL = 12'h04C;
  localparam logic [11:0] ADDR_OUT_RESIDUAL = 12'h050;
  localparam logic [11:0] ADDR_TIMESTAMP = 12'h054;
  localparam logic [11:0] ADDR_FRAME = 12'h058;
  localparam logic [11:0] ADDR_PIVOTS = 12'h05C;
  localparam logic [11:0] ADDR_TAP0 = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h4F525851;

  // register fields
  localparam logic [31:0] CTRL_SYNC_ARM = 32'h1;
  localparam logic [31:0] CTRL_FRAME_MATCH_EN = 32'h2;
  localparam logic [31:0] CTRL_MASK = 32'h00007F03;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_CAPTURING = 1;
  localparam int STATUS_PAIR_A = 2;
  localparam int STATUS_PAIR_B = 3;
  localparam int STATUS_CORE_IN_RESET = 4;
  localparam logic [31:0] STATUS_MASK = 32'h1F;
  localparam logic [31:0] IRQ_DONE = 32'h01;
  localparam logic [31:0] IRQ_OVERRUN = 32'h10;
  localparam logic [31:0] IRQ_ALL = 32'h1F;
  localparam logic [31:0] IRQ_RESULT_BITS = 32'h0F;
  localparam logic [3:0] RESULT_CONVERGED = 4'h1;

  // sizes
  localparam int LANES = 3;
  localparam int SAMPLES = 1024;
  localparam int MAX_CAPTURES = 8;
  localparam int MAX_JOBS = 64;

  // lines of expect_regs.hex for each capture
  localparam int LINE_DELAY = 0;
  localparam int LINE_FREQ = 1;
  localparam int LINE_RESULT = 2;
  localparam int LINE_RESIDUAL = 3;
  localparam int LINE_OUT_RESIDUAL = 4;
  localparam int LINE_TAP0 = 5;
  localparam int LINE_PIVOTS = 11;
  localparam int LINE_EVENTS = 12;
  localparam int REG_LINES = 13;

  // A reset pin must be low across two edges of its clock. The logic is in reset from the second edge after the fall
  // to the fourth edge after the rise, and the slave takes a request at the fifth.
  localparam int RESET_EDGES = 2;
  localparam int RESET_ENTRY = 2;
  localparam int RESET_EXIT = 4;

  // time limits, clk cycles
  localparam int LITE_TIMEOUT = 200;
  localparam int STREAM_TIMEOUT = 20000;
  localparam int JOB_TIMEOUT = 160000;
  localparam int DRAIN_TIMEOUT = 40000;

  // The first alignment solve starts after the filter pass and the MAC passes of the first sweep, and the offset
  // lands inside it.
  localparam int SOLVE_OFFSET = 2 * SAMPLES + ((60 + LANES - 1) / LANES) * (SAMPLES + 4) + 300;

  // ports
  logic clk = 0;
  logic lite_clk = 0;
  // Both pins fall 1 ps after power-up, so the asynchronous clear of the synchronizers sees a falling edge and
  // the clock edge at time 0 is not raced by the fall.
  logic rst_n = 1;
  logic lite_rst_n = 1;
  initial begin
    #0.001;
    rst_n = 0;
    lite_rst_n = 0;
  end
  logic [31:0] s_ref_tdata = 0;
  logic s_ref_tvalid = 0;
  logic s_ref_tready;
  logic [31:0] s_obs_tdata = 0;
  logic s_obs_tvalid = 0;
  logic s_obs_tready;
  logic [11:0] s_lite_awaddr = 0;
  logic s_lite_awvalid = 0;
  logic s_lite_awready;
  logic [31:0] s_lite_wdata = 0;
  logic [3:0] s_lite_wstrb = 0;
  logic s_lite_wvalid = 0;
  logic s_lite_wready;
  logic [1:0] s_lite_bresp;
  logic s_lite_bvalid;
  logic s_lite_bready = 0;
  logic [11:0] s_lite_araddr = 0;
  logic s_lite_arvalid = 0;
  logic s_lite_arready;
  logic [31:0] s_lite_rdata;
  logic [1:0] s_lite_rresp;
  logic s_lite_rvalid;
  logic s_lite_rready = 0;
  logic [63:0] m_out_tdata;
  logic m_out_tvalid;
  logic m_out_tready = 0;
  logic m_out_tuser;
  logic m_out_tlast;
  logic irq;
  logic [39:0] sync_s_i = 0;
  logic [39:0] sync_n_o;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  orxeq dut (
    .clk(clk),
    .lite_clk(lite_clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .s_ref_tdata(s_ref_tdata),
    .s_ref_tvalid(s_ref_tvalid),
    .s_ref_tready(s_ref_tready),
    .s_obs_tdata(s_obs_tdata),
    .s_obs_tvalid(s_obs_tvalid),
    .s_obs_tready(s_obs_tready),
    .s_lite_awaddr(s_lite_awaddr),
    .s_lite_awvalid(s_lite_awvalid),
    .s_lite_awready(s_lite_awready),
    .s_lite_wdata(s_lite_wdata),
    .s_lite_wstrb(s_lite_wstrb),
    .s_lite_wvalid(s_lite_wvalid),
    .s_lite_wready(s_lite_wready),
    .s_lite_bresp(s_lite_bresp),
    .s_lite_bvalid(s_lite_bvalid),
    .s_lite_bready(s_lite_bready),
    .s_lite_araddr(s_lite_araddr),
    .s_lite_arvalid(s_lite_arvalid),
    .s_lite_arready(s_lite_arready),
    .s_lite_rdata(s_lite_rdata),
    .s_lite_rresp(s_lite_rresp),
    .s_lite_rvalid(s_lite_rvalid),
    .s_lite_rready(s_lite_rready),
    .m_out_tdata(m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tready(m_out_tready),
    .m_out_tuser(m_out_tuser),
    .m_out_tlast(m_out_tlast),
    .irq(irq),
    .sync_s_i(sync_s_i),
    .sync_n_o(sync_n_o),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string case_list = "";
  int unsigned seed = 1;
  real period_ns = 0.94118;

  // errors and verdict
  int errors = 0;
  int errors_shown = 200;

  function automatic void error(input string text);
    errors++;
    if (errors <= errors_shown)
      $display("ERROR at %0t ps: %s", $time, text);
  endfunction

  bit finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s, %0d errors", test_name, errors);
    $finish;
  endtask

  // Stops the calling process as well, since Verilator completes the time step after $finish.
  task automatic fatal(input string text);
    error(text);
    finish_run();
    forever @(negedge clk);
  endtask

  // Own xorshift generator: Verilator cannot reseed the process generator, and a run must repeat from its +seed.
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random_word() % limit;
  endfunction

  // clocks
  int high_ps = 471;
  int low_ps = 470;

  // Both clocks change in one step of the same process, so lite_clk flops never see clk flops that already moved.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      clk = 1;
      lite_clk = !lite_clk;
      #(high_ps / 1000.0);
      clk = 0;
      #(low_ps / 1000.0);
    end
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  int lite_edge = 0;

  always @(posedge lite_clk)
    lite_edge <= lite_edge + 1;

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // one slot a lite_clk cycle, half a clk period after its rising edge
  task automatic lite_slot();
    @(posedge lite_clk);
    @(negedge clk);
  endtask

  task automatic lite_cycles(input int count);
    repeat (count) lite_slot();
  endtask

  // capture-sync bus
  logic [31:0] sync_time = 0;
  logic [6:0] sync_frame = 0;
  logic trigger_request = 0;
  logic [6:0] trigger_frame = 0;
  logic [31:0] trigger_stamp = 0;
  int trigger_edge = 0;

  always @(negedge clk) begin
    sync_time = sync_time + 1;
    if (trigger_request) begin
      sync_s_i = {trigger_frame, sync_time, 1'b1};
      trigger_stamp = sync_time;
      trigger_edge = cycle;
      trigger_request = 0;
    end else begin
      sync_s_i = {sync_frame, sync_time, 1'b0};
    end
    if (sync_time[9:0] == 0)
      sync_frame = sync_frame + 1;
  end

  // The trigger is raised on the next negedge and sampled on the rising edge after it.
  task automatic pulse_trigger(input logic [6:0] frame, output logic [31:0] stamp);
    @(posedge clk);
    trigger_frame = frame;
    trigger_request = 1;
    @(posedge clk);
    stamp = trigger_stamp;
    @(negedge clk);
  endtask

  // sync bus latency, exactly two clk cycles in every state
  logic [39:0] sync_history [2];
  int sync_edges = 0;

  always @(posedge clk) begin
    if (sync_edges >= 2 && sync_n_o !== sync_history[1])
      error($sformatf("sync_n_o %h, expected %h from two cycles before", sync_n_o, sync_history[1]));
    sync_history[1] <= sync_history[0];
    sync_history[0] <= sync_s_i;
    if (sync_edges < 2)
      sync_edges <= sync_edges + 1;
  end

  // ports quiet while their domain is in reset
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reached = 0;
  bit core_quiet = 0;
  bit core_reset_reached = 0;
  int lite_low_edges = 0;
  int lite_high_edges = 0;
  bit lite_reached = 0;
  bit lite_quiet = 0;

  always @(posedge clk) begin
    if (core_quiet) begin
      if (s_ref_tready || s_obs_tready)
        error("s_ref_tready or s_obs_tready high during core reset");
      if (m_out_tvalid)
        error("m_out_tvalid high during core reset");
    end
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= RESET_ENTRY) begin
        core_reached = 1;
        core_reset_reached = 1;
      end
      core_quiet = core_reached;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      core_quiet = core_reached && core_high_edges < RESET_EXIT;
      if (!core_quiet)
        core_reached = 0;
    end
  end

  // IRQ_STATUS clears at the first edge inside the reset, so irq is checked from one edge later than the handshakes.
  always @(posedge lite_clk) begin
    if (lite_quiet) begin
      if (s_lite_awready || s_lite_wready || s_lite_arready || s_lite_bvalid || s_lite_rvalid)
        error("AXI4-Lite ready or valid high during lite reset");
      if (irq && lite_low_edges != RESET_ENTRY)
        error("irq high during lite reset");
    end
    if (!lite_rst_n) begin
      lite_low_edges++;
      lite_high_edges = 0;
      if (lite_low_edges >= RESET_ENTRY)
        lite_reached = 1;
      lite_quiet = lite_reached;
    end else begin
      lite_low_edges = 0;
      lite_high_edges++;
      lite_quiet = lite_reached && lite_high_edges < RESET_EXIT;
      if (!lite_quiet)
        lite_reached = 0;
    end
  end

  // AXI4-Lite responses hold until taken
  logic lite_b_stalled = 0;
  logic lite_r_stalled = 0;
  logic [31:0] lite_r_held = 0;

  always @(posedge lite_clk) begin
    if (lite_rst_n && lite_b_stalled && !s_lite_bvalid)
      error("s_lite_bvalid dropped before s_lite_bready");
    if (lite_rst_n && lite_r_stalled && (!s_lite_rvalid || s_lite_rdata !== lite_r_held))
      error("s_lite_rvalid or s_lite_rdata changed before s_lite_rready");
    lite_b_stalled <= lite_rst_n && s_lite_bvalid && !s_lite_bready;
    lite_r_stalled <= lite_rst_n && s_lite_rvalid && !s_lite_rready;
    lite_r_held <= s_lite_rdata;
  end

  // AXI4-Lite master. With now set, the request goes out in the current slot. A lite reset abandons a transfer.
  bit lite_random = 0;

  int write_taken_cycle = 0;
  int read_taken_cycle = 0;
  int read_taken_lite_edge = 0;

  task automatic write_transfer(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input bit now);
    int steps;
    int address_delay;
    int data_delay;
    bit address_done;
    bit data_done;
    bit both_before;
    address_delay = lite_random ? random_below(3) : 0;
    data_delay = lite_random ? random_below(3) : 0;
    address_done = 0;
    data_done = 0;
    steps = 0;
    if (!now)
      lite_slot();
    s_lite_awaddr = address;
    s_lite_wdata = data;
    s_lite_wstrb = strobe;
    forever begin
      if (!lite_rst_n)
        break;
      s_lite_awvalid = !address_done && steps >= address_delay;
      s_lite_wvalid = !data_done && steps >= data_delay;
      s_lite_bready = lite_random ? random_below(2) == 0 : 1'b1;
      @(posedge lite_clk);
      both_before = address_done && data_done;
      if (s_lite_awvalid && s_lite_awready)
        address_done = 1;
      if (s_lite_wvalid && s_lite_wready)
        data_done = 1;
      if (address_done && data_done && !both_before)
        write_taken_cycle = cycle;
      if (s_lite_bvalid && s_lite_bready) begin
        if (!both_before)
          error($sformatf("write response to %h before its address and data were taken", address));
        if (s_lite_bresp !== 2'b00)
          error($sformatf("write to %h answered %b, expected OKAY", address, s_lite_bresp));
        break;
      end
      @(negedge clk);
      steps++;
      if (steps > LITE_TIMEOUT) begin
        error($sformatf("write to %h not answered", address));
        break;
      end
    end
    @(negedge clk);
    s_lite_awvalid = 0;
    s_lite_wvalid = 0;
    s_lite_bready = 0;
  endtask

  task automatic read_transfer(input logic [11:0] address, output logic [31:0] data, input bit now);
    int steps;
    bit address_done;
    bit address_before;
    address_done = 0;
    steps = 0;
    data = 0;
    if (!now)
      lite_slot();
    s_lite_araddr = address;
    forever begin
      if (!lite_rst_n)
        break;
      s_lite_arvalid = !address_done;
      s_lite_rready = lite_random ? random_below(2) == 0 : 1'b1;
      @(posedge lite_clk);
      address_before = address_done;
      if (s_lite_arvalid && s_lite_arready) begin
        address_done = 1;
        read_taken_cycle = cycle;
        read_taken_lite_edge = lite_edge;
      end
      if (s_lite_rvalid && s_lite_rready) begin
        if (!address_before)
          error($sformatf("read data from %h before its address was taken", address));
        if (s_lite_rresp !== 2'b00)
          error($sformatf("read of %h answered %b, expected OKAY", address, s_lite_rresp));
        data = s_lite_rdata;
        break;
      end
      @(negedge clk);
      steps++;
      if (steps > LITE_TIMEOUT) begin
        error($sformatf("read of %h not answered", address));
        break;
      end
    end
    @(negedge clk);
    s_lite_arvalid = 0;
    s_lite_rready = 0;
  endtask

  // Each transfer runs in one process of its own and callers only hand it over, because every call of a task is
  // inlined.
  logic [11:0] write_address = 0;
  logic [31:0] write_data = 0;
  logic [3:0] write_strobe = 0;
  bit write_now = 0;
  logic [11:0] read_address = 0;
  logic [31:0] read_data = 0;
  bit read_now = 0;
  event write_start;
  event write_end;
  event read_start;
  event read_end;

  initial forever begin
    @(write_start);
    write_transfer(write_address, write_data, write_strobe, write_now);
    ->write_end;
  end

  initial forever begin
    @(read_start);
    read_transfer(read_address, read_data, read_now);
    ->read_end;
  end

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input bit now = 0,
                            input logic [3:0] strobe = 4'hF);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_now = now;
    ->write_start;
    @(write_end);
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, input bit now = 0);
    read_address = address;
    read_now = now;
    ->read_start;
    @(read_end);
    data = read_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string name);
    logic [31:0] value;
    lite_read(address, value);
    if ((value & mask) !== (expected & mask))
      error($sformatf("%s (%h) reads %h, expected %h (mask %h)", name, address, value, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] value);
    lite_read(ADDR_STATUS, value);
  endtask

  // test data of one case
  logic [32:0] ref_mem [MAX_CAPTURES * SAMPLES];
  logic [32:0] obs_mem [MAX_CAPTURES * SAMPLES];
  logic [64:0] out_mem [MAX_CAPTURES * SAMPLES];
  logic [32:0] config_mem [MAX_CAPTURES * 2];
  logic [32:0] regs_mem [MAX_CAPTURES * REG_LINES];
  string case_name = "";
  string case_files [5] = '{"ref.hex", "obs.hex", "config.hex", "expect_out.hex", "expect_regs.hex"};
  int captures = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Words are one bit wider than the file's, and the top bit marks a line that the file did not fill.
  function automatic int filled_lines(input int which);
    int count;
    bit empty;
    count = 0;
    for (int i = 0; i < MAX_CAPTURES * SAMPLES; i++) begin
      case (which)
        0: empty = ref_mem[i][32];
        1: empty = obs_mem[i][32];
        2: empty = out_mem[i][64];
        3: empty = i >= MAX_CAPTURES * 2 || config_mem[i][32];
        default: empty = i >= MAX_CAPTURES * REG_LINES || regs_mem[i][32];
      endcase
      if (empty)
        break;
      count++;
    end
    return count;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < MAX_CAPTURES * SAMPLES; i++) begin
      ref_mem[i] = {1'b1, 32'd0};
      obs_mem[i] = {1'b1, 32'd0};
      out_mem[i] = {1'b1, 64'd0};
    end
    for (int i = 0; i < MAX_CAPTURES * 2; i++)
      config_mem[i] = {1'b1, 32'd0};
    for (int i = 0; i < MAX_CAPTURES * REG_LINES; i++)
      regs_mem[i] = {1'b1, 32'd0};
    foreach (case_files[i]) begin
      if (!file_exists({folder, case_files[i]}))
        fatal($sformatf("case %s has no %s", name, case_files[i]));
    end
    $readmemh({folder, "ref.hex"}, ref_mem);
    $readmemh({folder, "obs.hex"}, obs_mem);
    $readmemh({folder, "config.hex"}, config_mem);
    $readmemh({folder, "expect_out.hex"}, out_mem);
    $readmemh({folder, "expect_regs.hex"}, regs_mem);
    captures = filled_lines(3) / 2;
    if (captures == 0)
      fatal($sformatf("case %s has no capture in config.hex", name));
    if (filled_lines(0) != captures * SAMPLES || filled_lines(1) != captures * SAMPLES
        || filled_lines(2) != captures * SAMPLES || filled_lines(4) != captures * REG_LINES)
      fatal($sformatf("case %s: the files do not all hold %0d captures", name, captures));
    $display("case %s: %0d captures", name, captures);
  endtask

  // jobs, numbered in the order the design runs them
  int jobs = 0;
  int job_capture [MAX_JOBS];
  int job_done_edge [MAX_JOBS];
  bit job_from_idle [MAX_JOBS];
  logic [31:0] job_stamp [MAX_JOBS];
  logic [6:0] job_frame [MAX_JOBS];
  int job_first_edge [MAX_JOBS];
  int job_last_edge [MAX_JOBS];

  // sample streams
  int stall_percent = 0;
  bit stream_bursts = 0;

  function automatic int burst_stall();
    case (random_below(5))
      0, 1: return 0;
      2: return 10;
      3: return 50;
      default: return 90;
    endcase
  endfunction

  task automatic drive_stream(input bit observation, input int base, input int count, output int last_edge);
    int sent;
    int waited;
    bit valid;
    bit accepted;
    logic [31:0] word;
    sent = 0;
    waited = 0;
    valid = 0;
    last_edge = cycle;
    while (sent < count) begin
      @(negedge clk);
      if (stream_bursts && sent % 64 == 0 && !valid)
        stall_percent = burst_stall();
      if (!valid)
        valid = random_below(100) >= stall_percent;
      if (valid)
        word = observation ? obs_mem[base + sent][31:0] : ref_mem[base + sent][31:0];
      else
        word = random_word();
      if (observation) begin
        s_obs_tvalid = valid;
        s_obs_tdata = word;
      end else begin
        s_ref_tvalid = valid;
        s_ref_tdata = word;
      end
      @(posedge clk);
      accepted = valid && (observation ? s_obs_tready : s_ref_tready);
      if (accepted) begin
        sent++;
        valid = 0;
        waited = 0;
        last_edge = cycle;
      end else begin
        waited++;
        if (waited > STREAM_TIMEOUT) begin
          error($sformatf("%s stream stopped after %0d of %0d samples", observation ? "obs" : "ref", sent, count));
          break;
        end
      end
    end
    @(negedge clk);
    if (observation)
      s_obs_tvalid = 0;
    else
      s_ref_tvalid = 0;
  endtask

  task automatic stream_capture(input int index, input int count, output int done_edge);
    int ref_edge;
    int obs_edge;
    fork
      drive_stream(0, index * SAMPLES, count, ref_edge);
      drive_stream(1, index * SAMPLES, count, obs_edge);
    join
    done_edge = ref_edge > obs_edge ? ref_edge : obs_edge;
  endtask

  // Offer junk on both streams for a number of cycles, and count what each takes.
  int ref_taken = 0;
  int obs_taken = 0;

  task automatic offer_junk(input int count);
    ref_taken = 0;
    obs_taken = 0;
    repeat (count) begin
      s_ref_tvalid = 1;
      s_obs_tvalid = 1;
      s_ref_tdata = random_word();
      s_obs_tdata = random_word();
      @(posedge clk);
      if (s_ref_tready)
        ref_taken++;
      if (s_obs_tready)
        obs_taken++;
      @(negedge clk);
    end
    s_ref_tvalid = 0;
    s_obs_tvalid = 0;
  endtask

  task automatic expect_no_capture(input int count, input string when);
    offer_junk(count);
    if (ref_taken != 0 || obs_taken != 0)
      error($sformatf("the streams took %0d and %0d samples %s", ref_taken, obs_taken, when));
  endtask

  // Whether a capture runs, seen from a few samples offered on both streams
  task automatic probe_capture(input int count, output bit running);
    offer_junk(count);
    running = ref_taken > 0;
    if ((ref_taken > 0) != (obs_taken > 0))
      error($sformatf("after one capture request the ref stream took %0d samples and the obs stream %0d", ref_taken,
                      obs_taken));
  endtask

  // Rise of each tready: five clk edges after the edge that takes a COMMAND write, three after a trigger
  localparam int COMMAND_TO_READY = 5;
  localparam int TRIGGER_TO_READY = 3;
  int ref_ready_rise = 0;
  int obs_ready_rise = 0;
  bit ref_ready_before = 0;
  bit obs_ready_before = 0;

  always @(posedge clk) begin
    if (s_ref_tready && !ref_ready_before)
      ref_ready_rise = cycle;
    if (s_obs_tready && !obs_ready_before)
      obs_ready_rise = cycle;
    ref_ready_before = s_ref_tready;
    obs_ready_before = s_obs_tready;
  end

  task automatic check_ready_rise(input int expected, input string request);
    if (ref_ready_rise != expected || obs_ready_rise != expected)
      error($sformatf("s_ref_tready rose %0d and s_obs_tready %0d clk edges after a %s, expected %0d",
                      ref_ready_rise - (expected - (request == "trigger" ? TRIGGER_TO_READY : COMMAND_TO_READY)),
                      obs_ready_rise - (expected - (request == "trigger" ? TRIGGER_TO_READY : COMMAND_TO_READY)),
                      request, request == "trigger" ? TRIGGER_TO_READY : COMMAND_TO_READY));
  endtask

  // output sink
  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 70;
  int ready_pause = 0;

  // m_out_tready stays low until the first core reset has reached the ports, since the state before it is unknown.
  always @(negedge clk) begin
    if (!core_reset_reached)
      m_out_tready = 0;
    else case (ready_mode)
      READY_HIGH: m_out_tready = 1;
      READY_LOW: m_out_tready = 0;
      default: begin
        if (ready_pause > 0) begin
          ready_pause = ready_pause - 1;
          m_out_tready = 0;
        end else if (random_below(400) == 0) begin
          ready_pause = 20 + random_below(60);
          m_out_tready = 0;
        end else begin
          m_out_tready = random_below(100) < ready_percent;
        end
      end
    endcase
  end

  // output checker
  int out_frames [$];
  int out_position = 0;
  int out_pairs = 0;
  int out_frame_mismatches = 0;
  int pair_errors_shown = 4;
  bit out_stalled = 0;
  logic [65:0] out_held = 0;
  // The stream is not judged until it has been through a reset, because the edge at power-up samples the
  // output flops in their random start state, before the pins fall.
  bit out_reset_cut = 1;

  always @(posedge clk) begin
    if (m_out_tvalid && m_out_tready) begin
      out_pairs++;
      if (out_frames.size() == 0) begin
        error($sformatf("output pair %h with no frame due", m_out_tdata));
      end else begin
        int job;
        logic [63:0] expected;
        job = out_frames[0];
        expected = out_mem[job_capture[job] * SAMPLES + out_position][63:0];
        if (out_position == 0)
          out_frame_mismatches = 0;
        if (m_out_tdata !== expected || m_out_tuser !== (out_position == 0) || m_out_tlast !== (out_position == SAMPLES - 1)) begin
          out_frame_mismatches++;
          if (out_frame_mismatches <= pair_errors_shown)
            error($sformatf("job %0d pair %0d: tdata %h tuser %b tlast %b, expected %h %b %b", job, out_position,
                            m_out_tdata, m_out_tuser, m_out_tlast, expected, out_position == 0, out_position == SAMPLES - 1));
          else
            errors++;
        end
        if (out_position == 0)
          job_first_edge[job] = cycle;
        if (out_position == SAMPLES - 1) begin
          if (out_frame_mismatches > 0)
            $display("ERROR: job %0d: %0d of 1024 output pairs differ", job, out_frame_mismatches);
          job_last_edge[job] = cycle;
          void'(out_frames.pop_front());
          out_position = 0;
        end else begin
          out_position++;
        end
      end
    end
    if (out_stalled && !out_reset_cut && (!m_out_tvalid || {m_out_tuser, m_out_tlast, m_out_tdata} !== out_held))
      error("m_out changed while a pair waited for m_out_tready");
    out_stalled = m_out_tvalid && !m_out_tready;
    out_held = {m_out_tuser, m_out_tlast, m_out_tdata};
    if (!rst_n)
      out_reset_cut = 1;
    else if (!m_out_tvalid)
      out_reset_cut = 0;
  end

  // A core reset ends every frame that is due.
  task automatic drop_frames();
    out_frames.delete();
    out_position = 0;
    out_reset_cut = 0;
  endtask

  task automatic wait_frames(input string when);
    int waited;
    waited = 0;
    while (out_frames.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        error($sformatf("%0d output frames still due %s (at pair %0d)", out_frames.size(), when, out_position));
        break;
      end
    end
  endtask

  task automatic wait_pairs(input int position, input string when);
    int waited;
    waited = 0;
    while (out_frames.size() != 0 && out_position < position) begin
      @(negedge clk);
      waited++;
      if (waited > JOB_TIMEOUT)
        fatal($sformatf("output did not reach pair %0d %s", position, when));
    end
  endtask

  // resets, asserted at the current negedge
  task automatic reset_now(input bit core, input bit lite);
    if (core)
      rst_n = 0;
    if (lite) begin
      lite_rst_n = 0;
      s_lite_awvalid = 0;
      s_lite_wvalid = 0;
      s_lite_arvalid = 0;
      s_lite_bready = 0;
      s_lite_rready = 0;
    end
  endtask

  // Release at the first negedge after two edges of the reset's own clock (of lite_clk for both).
  task automatic release_after_minimum(input bit core, input bit lite);
    repeat (RESET_EDGES) begin
      if (lite)
        @(posedge lite_clk);
      else
        @(posedge clk);
    end
    @(negedge clk);
    if (core)
      rst_n = 1;
    if (lite)
      lite_rst_n = 1;
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 0;
    clk_cycles(length);
    rst_n = 1;
  endtask

  task automatic lite_reset(input int length);
    lite_slot();
    reset_now(0, 1);
    lite_cycles(length);
    lite_rst_n = 1;
  endtask

  task automatic both_resets(input int length);
    lite_slot();
    reset_now(1, 1);
    lite_cycles(length);
    rst_n = 1;
    lite_rst_n = 1;
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_CORE_IN_RESET] && polls < 20);
    if (status[STATUS_CORE_IN_RESET])
      error("STATUS.CORE_IN_RESET still set long after rst_n was released");
  endtask

  task automatic wait_busy();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[STATUS_BUSY] && polls < 200);
    if (!status[STATUS_BUSY])
      error("STATUS.BUSY not set while a full pair waits");
  endtask

  // jobs
  task automatic configure(input int index);
    lite_write(ADDR_DELAY_INIT, config_mem[index * 2][31:0]);
    lite_write(ADDR_FREQ_INIT, config_mem[index * 2 + 1][31:0]);
  endtask

  task automatic start_by_command(input int job);
    lite_write(ADDR_COMMAND, 32'h1);
    job_stamp[job] = 0;
    job_frame[job] = 0;
  endtask

  task automatic start_by_trigger(input int job, input logic [6:0] frame);
    logic [31:0] stamp;
    lite_write(ADDR_CTRL, {17'd0, frame, 8'd0} | CTRL_SYNC_ARM | CTRL_FRAME_MATCH_EN);
    pulse_trigger(frame, stamp);
    job_stamp[job] = stamp;
    job_frame[job] = frame;
    lite_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic new_job(input int index, input bit core_idle, output int job);
    if (jobs >= MAX_JOBS)
      fatal("too many jobs in one run");
    job = jobs;
    jobs++;
    job_capture[job] = index;
    job_from_idle[job] = core_idle;
    job_first_edge[job] = 0;
    job_last_edge[job] = 0;
  endtask

  // Configure, start and fill one capture pair. A pair filled behind a running job waits until that job has
  // copied its own configuration.
  task automatic run_capture(input int index, input bit by_trigger, input bit core_idle, output int job);
    int done_edge;
    int ready_edge;
    new_job(index, core_idle, job);
    if (!core_idle)
      wait_busy();
    configure(index);
    if (by_trigger) begin
      start_by_trigger(job, 7'(random_below(128)));
      ready_edge = trigger_edge + TRIGGER_TO_READY;
    end else begin
      start_by_command(job);
      ready_edge = write_taken_cycle + COMMAND_TO_READY;
    end
    out_frames.push_back(job);
    stream_capture(index, SAMPLES, done_edge);
    job_done_edge[job] = done_edge;
    check_ready_rise(ready_edge, by_trigger ? "trigger" : "command");
    expect_no_capture(8, $sformatf("after the 1,024 samples of job %0d", job));
  endtask

  task automatic wait_irq(input int limit, input string when);
    int waited;
    waited = 0;
    while (!irq) begin
      @(posedge lite_clk);
      waited += 2;
      if (waited > limit)
        fatal($sformatf("no interrupt %s", when));
    end
    @(negedge clk);
  endtask

  // Wait for DONE, then check the raised status bits and every result register of the job.
  task automatic finish_job(input int job, input logic [31:0] irq_mask);
    int index;
    logic [31:0] status;
    logic [31:0] expected;
    index = job_capture[job];
    wait_irq(JOB_TIMEOUT, $sformatf("for job %0d (case %s capture %0d)", job, case_name, index));
    lite_read(ADDR_IRQ_STATUS, status);
    expected = expected_line(index, LINE_EVENTS);
    if ((status & irq_mask) !== (expected & irq_mask))
      error($sformatf("job %0d: IRQ_STATUS %h, expected %h (mask %h)", job, status, expected, irq_mask));
    lite_write(ADDR_IRQ_STATUS, status);
    check_results(job);
  endtask

  function automatic logic [31:0] expected_line(input int index, input int line);
    return regs_mem[index * REG_LINES + line][31:0];
  endfunction

  function automatic string result_fields(input logic [31:0] value);
    return $sformatf("%h (flags %b, ITERATIONS %0d, LAG_MOVES %0d)", value, value[3:0], value[5:4], value[7:6]);
  endfunction

  function automatic string pivot_fields(input logic [31:0] value);
    return $sformatf("%h (alignment %b, filter %b)", value, value[4:0], value[14:8]);
  endfunction

  // RESULT and PIVOTS are printed field by field, since a wrong count or pivot is the usual first sign of a
  // solver or sequencer fault.
  task automatic check_results(input int job);
    int index;
    string label;
    logic [31:0] value;
    logic [31:0] expected;
    index = job_capture[job];
    label = $sformatf("job %0d (case %s capture %0d): ", job, case_name, index);
    expect_register(ADDR_DELAY, expected_line(index, LINE_DELAY), '1, {label, "DELAY"});
    expect_register(ADDR_FREQ, expected_line(index, LINE_FREQ), '1, {label, "FREQ"});
    lite_read(ADDR_RESULT, value);
    expected = expected_line(index, LINE_RESULT);
    if (value !== expected)
      error($sformatf("%sRESULT reads %s, expected %s", label, result_fields(value), result_fields(expected)));
    expect_register(ADDR_RESIDUAL, expected_line(index, LINE_RESIDUAL), '1, {label, "RESIDUAL"});
    expect_register(ADDR_OUT_RESIDUAL, expected_line(index, LINE_OUT_RESIDUAL), '1, {label, "OUT_RESIDUAL"});
    for (int tap = 0; tap < 6; tap++)
      expect_register(ADDR_TAP0 + 12'(4 * tap), expected_line(index, LINE_TAP0 + tap), '1,
                      $sformatf("%sTAP%0d", label, tap));
    lite_read(ADDR_PIVOTS, value);
    expected = expected_line(index, LINE_PIVOTS);
    if (value !== expected)
      error($sformatf("%sPIVOTS reads %s, expected %s", label, pivot_fields(value), pivot_fields(expected)));
    expect_register(ADDR_TIMESTAMP, job_stamp[job], '1, {label, "TIMESTAMP"});
    expect_register(ADDR_FRAME, {25'd0, job_frame[job]}, '1, {label, "FRAME"});
  endtask

  function automatic logic [31:0] job_result(input int job);
    return expected_line(job_capture[job], LINE_RESULT);
  endfunction

  function automatic int job_iterations(input int job);
    return int'(job_result(job)[5:4]);
  endfunction

  function automatic int job_lag_moves(input int job);
    return int'(job_result(job)[7:6]);
  endfunction

  // One capture pair processed alone from start to the end of its frame
  task automatic single_job(input int index, input bit by_trigger, input logic [31:0] irq_mask);
    int job;
    run_capture(index, by_trigger, 1, job);
    finish_job(job, irq_mask);
    wait_frames($sformatf("after job %0d", job));
  endtask

  task automatic start_clean();
    both_resets(8);
    lite_write(ADDR_IRQ_ENABLE, IRQ_DONE);
  endtask

  function automatic void split_list(input string text, ref string parts [$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start)
          parts.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // workload
  task automatic test_workload();
    int job;
    int measured;
    int output_span;
    ready_mode = READY_HIGH;
    stall_percent = 0;
    load_case("workload");
    if (captures < 3)
      error($sformatf("case workload has %0d captures, three are needed to reuse every bank", captures));
    start_clean();

    // pair A, then pair B behind it
    run_capture(0, 0, 1, job);
    run_capture(1, 0, 0, job);
    finish_job(0, IRQ_RESULT_BITS);

    // pair A again behind pair B
    for (int index = 2; index < captures; index++) begin
      run_capture(index, 0, 0, job);
      finish_job(job - 1, IRQ_RESULT_BITS);
    end
    finish_job(jobs - 1, IRQ_RESULT_BITS);
    wait_frames("at the end of the workload");

    // The budget is written for a pair that converges in two refinements without a lag move, so every workload
    // pair must be one.
    measured = -1;
    for (int j = 0; j < jobs; j++) begin
      if (job_result(j)[3:0] !== RESULT_CONVERGED || job_iterations(j) != 2 || job_lag_moves(j) != 0)
        error($sformatf("workload job %0d is expected as RESULT %s, not two refinements without a lag move", j,
                        result_fields(job_result(j))));
      else if (measured < 0 && job_from_idle[j])
        measured = j;
    end
    if (measured < 0) begin
      error("no workload job starts from idle with two refinements, align_cycles is from job 0");
      measured = 0;
    end
    output_span = 0;
    for (int j = 0; j < jobs; j++) begin
      if (job_last_edge[j] - job_first_edge[j] > output_span)
        output_span = job_last_edge[j] - job_first_edge[j];
      $display("job %0d: %0d refinements, %0d lag moves, output %0d cycles, from idle to last pair %0d cycles%s", j,
               job_iterations(j), job_lag_moves(j), job_last_edge[j] - job_first_edge[j],
               job_last_edge[j] - job_done_edge[j], job_from_idle[j] ? "" : " (behind another job)");
    end
    $display("FIGURE align_cycles %0d", job_last_edge[measured] - job_done_edge[measured]);
    $display("FIGURE output_cycles %0d", output_span);
  endtask

  // The full_scale run also takes the peaks case, whose large observation parts reach nonzero outer taps.
  function automatic string default_cases(input string test);
    if (test == "full_scale")
      return "full_scale,peaks";
    return test;
  endfunction

  // Case runs: every capture in turn, started alternately by command and by trigger, with stalls and backpressure.
  task automatic test_cases();
    string names [$];
    split_list(case_list == "" ? default_cases(test_name) : case_list, names);
    ready_mode = READY_RANDOM;
    stream_bursts = 1;
    lite_random = 1;
    start_clean();
    foreach (names[n]) begin
      load_case(names[n]);
      for (int index = 0; index < captures; index++)
        single_job(index, index % 2 == 1, IRQ_RESULT_BITS);
    end
  endtask

  // resets
  task automatic expect_idle(input string when);
    expect_register(ADDR_STATUS, 32'h0, STATUS_MASK, {"STATUS ", when});
  endtask

  // An access in the first lite_clk cycle after the release, taken at the fifth edge
  task automatic first_lite_read(input string when);
    logic [31:0] value;
    int release_edge;
    release_edge = lite_edge;
    lite_read(ADDR_ID, value, 1);
    if (value !== ID_VALUE)
      error($sformatf("ID read in the first cycle %s gives %h", when, value));
    if (read_taken_lite_edge != release_edge + RESET_EXIT)
      error($sformatf("read address offered in the first cycle %s taken at lite_clk edge %0d after the release, not %0d",
                      when, read_taken_lite_edge - release_edge + 1, RESET_EXIT + 1));
  endtask

  task automatic test_resets();
    int job;
    int done_edge;
    load_case("workload");
    ready_mode = READY_HIGH;

    // both resets at their minimum length from the power-up state, then an access in the first cycle
    @(negedge clk);
    release_after_minimum(1, 1);
    s_ref_tvalid = 1;
    s_obs_tvalid = 1;
    first_lite_read("after both resets");
    expect_no_capture(16, "after both resets");
    wait_core_out_of_reset();
    expect_register(ADDR_CTRL, 0, '1, "CTRL after reset");
    expect_register(ADDR_IRQ_STATUS, 0, '1, "IRQ_STATUS after reset");
    expect_register(ADDR_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after reset");
    expect_register(ADDR_DELAY_INIT, 0, '1, "DELAY_INIT after reset");
    expect_register(ADDR_FREQ_INIT, 0, '1, "FREQ_INIT after reset");
    expect_idle("after both resets");
    lite_write(ADDR_IRQ_ENABLE, IRQ_ALL);

    // core reset alone in the middle of a capture, with the command toggle left at one
    configure(0);
    lite_write(ADDR_COMMAND, 1);
    stream_capture(0, SAMPLES / 2, done_edge);
    @(negedge clk);
    s_ref_tvalid = 1;
    s_obs_tvalid = 1;
    reset_now(1, 0);
    release_after_minimum(1, 0);
    expect_no_capture(32, "after a core reset in the middle of a capture");
    wait_core_out_of_reset();
    expect_idle("after a core reset in the middle of a capture");
    expect_register(ADDR_IRQ_STATUS, 0, '1, "IRQ_STATUS after a core reset in a capture");
    expect_register(ADDR_DELAY_INIT, config_mem[0][31:0], '1, "DELAY_INIT after a core reset");

    // core reset with a command written while it is asserted
    fork
      core_reset(40);
      begin
        lite_cycles(4);
        expect_register(ADDR_STATUS, 32'h1 << STATUS_CORE_IN_RESET, STATUS_MASK, "STATUS during core reset");
        lite_write(ADDR_COMMAND, 1);
      end
    join
    expect_no_capture(40, "after a command written during core reset");
    wait_core_out_of_reset();
    expect_idle("after a command written during core reset");
    expect_register(ADDR_IRQ_STATUS, 0, '1, "IRQ_STATUS after a command written during core reset");
    lite_write(ADDR_IRQ_ENABLE, IRQ_DONE);

    // core reset during the first solve
    run_capture(1, 0, 1, job);
    while (cycle < job_done_edge[job] + SOLVE_OFFSET)
      @(negedge clk);
    reset_now(1, 0);
    release_after_minimum(1, 0);
    drop_frames();
    wait_core_out_of_reset();
    expect_idle("after a core reset during the solve");
    expect_register(ADDR_IRQ_STATUS, 0, '1, "IRQ_STATUS after a job cut by a core reset");

    // the same pair again, with a lite reset alone in the middle of the job and of a read
    run_capture(1, 0, 1, job);
    clk_cycles(3000);
    lite_slot();
    s_lite_araddr = ADDR_STATUS;
    s_lite_arvalid = 1;
    s_lite_rready = 0;
    lite_cycles(3);
    reset_now(0, 1);
    release_after_minimum(0, 1);
    first_lite_read("after a lite reset");
    expect_register(ADDR_DELAY_INIT, 0, '1, "DELAY_INIT after a lite reset");
    expect_register(ADDR_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after a lite reset");
    expect_register(ADDR_STATUS, 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY, "STATUS after a lite reset in a job");
    expect_no_capture(40, "after a lite reset with the command toggle at one");
    lite_write(ADDR_IRQ_ENABLE, IRQ_DONE);
    finish_job(job, IRQ_DONE);
    wait_frames("after a lite reset in a job");

    // core reset with m_out_tready low in the middle of a frame, then a whole frame
    run_capture(2, 0, 1, job);
    wait_pairs(300, "before the stalled frame");
    ready_mode = READY_LOW;
    clk_cycles(60);
    if (!m_out_tvalid)
      error("m_out_tvalid low while pairs are due and m_out_tready is held low");
    reset_now(1, 0);
    release_after_minimum(1, 0);
    clk_cycles(RESET_EXIT);
    drop_frames();
    ready_mode = READY_HIGH;
    clk_cycles(40);
    wait_core_out_of_reset();
    expect_idle("after a core reset in a stalled frame");
    expect_register(ADDR_IRQ_STATUS, 0, '1, "IRQ_STATUS after a frame cut by a core reset");
    single_job(2, 0, IRQ_RESULT_BITS);

    // Core reset 5 ps before the clk edge that takes a waiting pair: only the right pairs may leave.
    run_capture(0, 0, 1, job);
    wait_pairs(200, "before the retimed reset");
    @(posedge clk);
    ready_mode = READY_LOW;
    clk_cycles(6);
    if (!m_out_tvalid)
      error("no pair waiting before the retimed reset");
    @(posedge clk);
    ready_mode = READY_HIGH;
    @(negedge clk);
    #((low_ps - 5) / 1000.0);
    rst_n = 0;
    @(negedge clk);
    release_after_minimum(1, 0);
    clk_cycles(RESET_EXIT);
    drop_frames();
    clk_cycles(40);
    wait_core_out_of_reset();
    expect_idle("after the retimed reset");
    single_job(1, 0, IRQ_RESULT_BITS);
  endtask

  // Resets in every cycle of a command crossing to clk and of an event crossing to lite_clk
  string reset_kinds [3] = '{"core", "lite", "both"};
  localparam int OFFSETS = 12;

  task automatic clean_core();
    lite_slot();
    reset_now(1, 0);
    release_after_minimum(1, 0);
    wait_core_out_of_reset();
  endtask

  // A row of 0 and 1 that rises at most once
  function automatic bit rises_once(input string row);
    for (int i = 1; i < row.len(); i++) begin
      if (row.getc(i - 1) == "1" && row.getc(i) == "0")
        return 0;
    end
    return 1;
  endfunction

  function automatic bit falls_once(input string row);
    for (int i = 1; i < row.len(); i++) begin
      if (row.getc(i - 1) == "0" && row.getc(i) == "1")
        return 0;
    end
    return 1;
  endfunction

  task automatic test_crossings();
    string row;
    bit running;
    logic [31:0] value;
    start_clean();

    // CAPTURE command against a reset starting 2 cycles before the write up to 9 cycles after it
    foreach (reset_kinds[kind]) begin
      row = "";
      for (int offset = -2; offset < OFFSETS - 2; offset++) begin
        clean_core();
        lite_slot();
        fork
          lite_write(ADDR_COMMAND, 1);
          begin
            clk_cycles(2 + offset);
            reset_now(kind != 1, kind != 0);
            release_after_minimum(kind != 1, kind != 0);
          end
        join
        lite_cycles(4);
        wait_core_out_of_reset();
        probe_capture(6, running);
        row = {row, running ? "1" : "0"};
        if (kind != 0) begin
          expect_register(ADDR_CTRL, 0, '1, "CTRL after a lite reset");
          expect_register(ADDR_IRQ_STATUS, 0, '1, "IRQ_STATUS after a lite reset");
        end
      end
      $display("capture command, %s reset at offsets -2 to %0d: %s", reset_kinds[kind], OFFSETS - 3, row);
      if (kind != 1 && (!falls_once(row) || row.getc(row.len() - 1) != "0"))
        error($sformatf("capture against a %s reset moving later than its command is not 1 then 0: %s",
                        reset_kinds[kind], row));
      if (kind == 1 && row.getc(row.len() - 1) != "1")
        error($sformatf("a lite reset after the command crossed ends the capture: %s", row));
    end

    // OVERRUN event of a trigger during a capture against a reset 2 cycles before the trigger up to 9 after it
    foreach (reset_kinds[kind]) begin
      row = "";
      for (int offset = -2; offset < OFFSETS - 2; offset++) begin
        logic [31:0] stamp;
        clean_core();
        lite_write(ADDR_IRQ_ENABLE, IRQ_ALL);
        lite_write(ADDR_IRQ_STATUS, IRQ_ALL);
        lite_write(ADDR_CTRL, CTRL_SYNC_ARM);
        lite_write(ADDR_COMMAND, 1);
        lite_cycles(4);
        expect_register(ADDR_STATUS, 32'h1 << STATUS_CAPTURING, STATUS_MASK, "STATUS before the trigger");
        lite_slot();
        fork
          pulse_trigger(7'd0, stamp);
          begin
            clk_cycles(2 + offset);
            reset_now(kind != 1, kind != 0);
            release_after_minimum(kind != 1, kind != 0);
          end
        join
        lite_cycles(4);
        wait_core_out_of_reset();
        lite_read(ADDR_IRQ_STATUS, value);
        row = {row, value[4] ? "1" : "0"};
        if ((value & ~IRQ_OVERRUN) != 0)
          error($sformatf("IRQ_STATUS %h after a %s reset around a trigger, only OVERRUN may be set", value,
                          reset_kinds[kind]));
        if (kind != 0 && value != 0)
          error($sformatf("IRQ_STATUS %h after a lite reset", value));
        lite_write(ADDR_CTRL, 0);
      end
      $display("overrun event, %s reset at offsets -2 to %0d: %s", reset_kinds[kind], OFFSETS - 3, row);
      if (kind == 0 && (!rises_once(row) || row.getc(row.len() - 1) != "1"))
        error($sformatf("OVERRUN after a core reset around its trigger does not rise once with the offset: %s", row));
    end
  endtask

  // registers, sync bus and trigger
  task automatic test_interfaces();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [31:0] stamp;
    int job;
    int first_job;
    int done_edge;
    bit running;
    string row;
    int event_latency [2];
    int ready_edge;
    int event_phase [2];
    load_case("workload");
    both_resets(8);

    // values after reset
    expect_register(ADDR_ID, ID_VALUE, '1, "ID");
    expect_register(ADDR_CTRL, 0, '1, "CTRL");
    expect_register(ADDR_COMMAND, 0, '1, "COMMAND");
    wait_core_out_of_reset();
    expect_register(ADDR_STATUS, 0, '1, "STATUS");
    expect_register(ADDR_IRQ_STATUS, 0, '1, "IRQ_STATUS");
    expect_register(ADDR_IRQ_ENABLE, 0, '1, "IRQ_ENABLE");
    expect_register(ADDR_DELAY_INIT, 0, '1, "DELAY_INIT");
    expect_register(ADDR_FREQ_INIT, 0, '1, "FREQ_INIT");

    // field widths
    lite_write(ADDR_CTRL, '1);
    expect_register(ADDR_CTRL, CTRL_MASK, '1, "CTRL written with ones");
    lite_write(ADDR_CTRL, 0);
    lite_write(ADDR_IRQ_ENABLE, '1);
    expect_register(ADDR_IRQ_ENABLE, IRQ_ALL, '1, "IRQ_ENABLE written with ones");
    lite_write(ADDR_DELAY_INIT, 32'h02000000);
    expect_register(ADDR_DELAY_INIT, 32'hFE000000, '1, "DELAY_INIT, negative");
    lite_write(ADDR_DELAY_INIT, 32'hFDFFFFFF);
    expect_register(ADDR_DELAY_INIT, 32'h01FFFFFF, '1, "DELAY_INIT, positive");
    lite_write(ADDR_FREQ_INIT, 32'hA5A55A5A);
    expect_register(ADDR_FREQ_INIT, 32'hA5A55A5A, '1, "FREQ_INIT");
    lite_write(ADDR_COMMAND, 0);
    expect_register(ADDR_COMMAND, 0, '1, "COMMAND after a write of 0");
    expect_no_capture(16, "after a write of 0 to COMMAND");

    // read-only, unmapped and aliased addresses
    lite_write(ADDR_CTRL, 32'h00000500);
    foreach (read_only_addresses[i])
      lite_write(read_only_addresses[i], '1);
    foreach (unmapped_addresses[i])
      lite_write(unmapped_addresses[i], '1);
    expect_register(ADDR_ID, ID_VALUE, '1, "ID after writes");
    expect_register(ADDR_STATUS, 0, '1, "STATUS after writes");
    expect_register(ADDR_CTRL, 32'h00000500, '1, "CTRL after writes elsewhere");
    expect_register(ADDR_IRQ_STATUS, 0, '1, "IRQ_STATUS after writes elsewhere");
    foreach (unmapped_addresses[i])
      expect_register(unmapped_addresses[i], 0, '1, $sformatf("unmapped %h", unmapped_addresses[i]));

    // reads of CTRL from the cycle of a write on: old value up to the edge at which the write takes effect
    row = "";
    for (int delay = 0; delay < 4; delay++) begin
      lite_write(ADDR_CTRL, 32'h00000500);
      lite_slot();
      fork
        lite_write(ADDR_CTRL, 32'h00000A00, 1);
        begin
          lite_cycles(delay);
          lite_read(ADDR_CTRL, read_value, delay > 0);
        end
      join
      value = read_taken_cycle <= write_taken_cycle + 2 ? 32'h00000500 : 32'h00000A00;
      if (read_value !== value)
        error($sformatf("CTRL read taken %0d clk cycles after the write was taken gives %h, expected %h",
                        read_taken_cycle - write_taken_cycle, read_value, value));
      row = {row, read_value == 32'h00000500 ? "o" : "n"};
    end
    $display("CTRL read 0 to 3 lite cycles after a write: %s", row);
    expect_register(ADDR_CTRL, 32'h00000A00, '1, "CTRL after reads in the cycles of a write");
    lite_write(ADDR_CTRL, 0);

    // byte strobes
    lite_write(ADDR_FREQ_INIT, 32'h11223344);
    lite_write(ADDR_FREQ_INIT, 32'hAABBCCDD, 0, 4'b0101);
    expect_register(ADDR_FREQ_INIT, 32'h11BB33DD, '1, "FREQ_INIT after a write of bytes 0 and 2");
    lite_write(ADDR_CTRL, 32'hFFFFFFFF, 0, 4'b0010);
    expect_register(ADDR_CTRL, 32'h00007F00, '1, "CTRL after a write of byte 1");
    lite_write(ADDR_CTRL, 0);
    lite_write(ADDR_COMMAND, 32'h1, 0, 4'b1110);
    expect_no_capture(12, "after a COMMAND write without byte 0");

    // trigger qualification
    lite_write(ADDR_IRQ_ENABLE, IRQ_OVERRUN);
    pulse_trigger(7'd5, stamp);
    expect_no_capture(12, "after a trigger without SYNC_ARM");
    lite_write(ADDR_CTRL, {17'd0, 7'd37, 8'd0} | CTRL_SYNC_ARM | CTRL_FRAME_MATCH_EN);
    pulse_trigger(7'd36, stamp);
    expect_no_capture(12, "after a trigger of another frame");
    expect_register(ADDR_STATUS, 0, STATUS_MASK, "STATUS after triggers that do not qualify");
    if (irq)
      error("irq high without an event");

    // a qualified trigger starts both captures, and a second one during the capture is an overrun
    new_job(0, 1, first_job);
    configure(0);
    pulse_trigger(7'd37, stamp);
    ready_edge = trigger_edge + TRIGGER_TO_READY;
    job_stamp[first_job] = stamp;
    job_frame[first_job] = 7'd37;
    out_frames.push_back(first_job);
    clk_cycles(4);
    expect_register(ADDR_STATUS, 32'h1 << STATUS_CAPTURING, STATUS_MASK, "STATUS while capturing");
    fork
      stream_capture(0, SAMPLES, done_edge);
      begin
        clk_cycles(300);
        pulse_trigger(7'd37, stamp);
        lite_cycles(6);
        if (!irq)
          error("no irq after a trigger during a capture");
        expect_register(ADDR_IRQ_STATUS, IRQ_OVERRUN, '1, "IRQ_STATUS after a trigger during a capture");
        lite_write(ADDR_IRQ_STATUS, IRQ_OVERRUN);
        lite_write(ADDR_COMMAND, 1);
        lite_cycles(4);
        expect_register(ADDR_IRQ_STATUS, IRQ_OVERRUN, '1, "IRQ_STATUS after a command during a capture");
        lite_write(ADDR_IRQ_ENABLE, IRQ_DONE);
        if (irq)
          error("irq high with OVERRUN set and only DONE enabled");
        lite_write(ADDR_IRQ_STATUS, IRQ_OVERRUN);
        expect_register(ADDR_IRQ_STATUS, 0, '1, "IRQ_STATUS after OVERRUN is cleared");
      end
    join
    job_done_edge[first_job] = done_edge;
    check_ready_rise(ready_edge, "trigger");
    expect_no_capture(8, "after the triggered capture");

    // Second pair behind the job, requested by a trigger and a command in one cycle: the trigger starts the capture
    // and the command is an overrun.
    new_job(1, 0, job);
    wait_busy();
    configure(1);
    lite_write(ADDR_CTRL, {17'd0, 7'd99, 8'd0} | CTRL_SYNC_ARM | CTRL_FRAME_MATCH_EN);
    lite_slot();
    fork
      lite_write(ADDR_COMMAND, 1, 1);
      begin
        clk_cycles(2);
        pulse_trigger(7'd99, stamp);
      end
    join
    if (trigger_edge != write_taken_cycle + 2)
      error($sformatf("trigger %0d clk cycles after the COMMAND write was taken, not in the cycle it takes effect",
                      trigger_edge - write_taken_cycle));
    ready_edge = trigger_edge + TRIGGER_TO_READY;
    job_stamp[job] = stamp;
    job_frame[job] = 7'd99;
    out_frames.push_back(job);
    stream_capture(1, SAMPLES, done_edge);
    job_done_edge[job] = done_edge;
    check_ready_rise(ready_edge, "trigger");
    expect_register(ADDR_IRQ_STATUS, IRQ_OVERRUN, IRQ_OVERRUN, "IRQ_STATUS after a command in the cycle of a trigger");
    lite_write(ADDR_IRQ_STATUS, IRQ_OVERRUN);
    expect_register(ADDR_STATUS, 32'h0D, STATUS_MASK, "STATUS with both pairs full and a job running");
    lite_write(ADDR_COMMAND, 1);
    expect_no_capture(12, "after a command with both pairs full");
    expect_register(ADDR_IRQ_STATUS, IRQ_OVERRUN, IRQ_OVERRUN, "IRQ_STATUS after a command with both pairs full");
    lite_write(ADDR_IRQ_STATUS, IRQ_OVERRUN);
    lite_write(ADDR_CTRL, 0);

    // both jobs to the end, with their trigger's timestamp and frame
    finish_job(first_job, IRQ_RESULT_BITS);
    finish_job(job, IRQ_RESULT_BITS);
    wait_frames("after the triggered jobs");

    // Trigger to OVERRUN latency for both phases of lite_clk, from the first lite_clk edge that sees irq high
    lite_write(ADDR_IRQ_ENABLE, IRQ_OVERRUN);
    lite_write(ADDR_CTRL, CTRL_SYNC_ARM);
    lite_write(ADDR_COMMAND, 1);
    probe_capture(4, running);
    if (!running)
      error("no capture after a command with both pairs free");
    for (int phase = 0; phase < 2; phase++) begin
      lite_write(ADDR_IRQ_STATUS, IRQ_OVERRUN);
      lite_slot();
      clk_cycles(phase);
      pulse_trigger(7'd0, stamp);
      while (!irq)
        @(posedge lite_clk);
      event_latency[phase] = cycle - 2 - trigger_edge;
      $display("OVERRUN set %0d clk cycles after a trigger at lite_clk phase %0d", event_latency[phase], trigger_edge % 2);
      if (event_latency[phase] > 8)
        error($sformatf("OVERRUN set %0d clk cycles after its trigger", event_latency[phase]));
      event_phase[phase] = trigger_edge % 2;
      @(negedge clk);
    end

    // W1C of a set OVERRUN against a second OVERRUN moving across the edge at which the write takes effect
    row = "";
    for (int offset = 0; offset < 12; offset++) begin
      int set_cycle;
      int clear_cycle;
      bit expected;
      pulse_trigger(7'd0, stamp);
      lite_cycles(3);
      lite_slot();
      fork
        begin
          lite_cycles(3);
          lite_write(ADDR_IRQ_STATUS, IRQ_OVERRUN, 1);
        end
        begin
          clk_cycles(offset);
          pulse_trigger(7'd0, stamp);
        end
      join
      lite_cycles(4);
      lite_read(ADDR_IRQ_STATUS, value);
      set_cycle = trigger_edge + event_latency[trigger_edge % 2 == event_phase[0] ? 0 : 1];
      clear_cycle = write_taken_cycle + 2;
      expected = set_cycle >= clear_cycle;
      row = {row, value[4] ? "1" : "0"};
      if (value[4] !== expected)
        error($sformatf("OVERRUN set %0d cycles after its W1C takes effect reads %b, expected %b",
                        set_cycle - clear_cycle, value[4], expected));
      if (irq !== value[4])
        error($sformatf("irq %b with IRQ_STATUS %h and only OVERRUN enabled", irq, value));
    end
    $display("OVERRUN after its W1C with a new trigger moving from 6 cycles before the write to 5 after: %s", row);
    if (!rises_once(row) || row.getc(0) != "0" || row.getc(row.len() - 1) != "1")
      error($sformatf("OVERRUN against its W1C does not rise once as the trigger moves later: %s", row));
    lite_write(ADDR_IRQ_STATUS, IRQ_OVERRUN, 0, 4'b1110);
    expect_register(ADDR_IRQ_STATUS, IRQ_OVERRUN, '1, "IRQ_STATUS after a W1C without byte 0");
    lite_write(ADDR_IRQ_STATUS, IRQ_OVERRUN);
    lite_write(ADDR_CTRL, 0);

    // the sync bus passes through a core reset
    core_reset(RESET_EDGES);
    wait_core_out_of_reset();
    expect_idle("at the end");
  endtask

  logic [11:0] read_only_addresses [16] = '{ADDR_ID, ADDR_STATUS, ADDR_DELAY, ADDR_FREQ, ADDR_RESULT, ADDR_RESIDUAL,
                                            ADDR_OUT_RESIDUAL, ADDR_TIMESTAMP, ADDR_FRAME, ADDR_PIVOTS, 12'h060,
                                            12'h064, 12'h068, 12'h06C, 12'h070, 12'h074};
  logic [11:0] unmapped_addresses [10] = '{12'h018, 12'h01C, 12'h028, 12'h03C, 12'h078, 12'h0FC, 12'h104, 12'h404,
                                          12'h814, 12'hFFC};

  // watchdog
  initial begin
    int unsigned limit;
    real period;
    limit = 4000000;
    period = 0.94118;
    void'($value$plusargs("watchdog=%d", limit));
    void'($value$plusargs("period_ns=%f", period));
    #(real'(limit) * period);
    fatal($sformatf("watchdog: no verdict after %0d clk cycles", limit));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pair_errors=%d", pair_errors_shown));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    random_state = random_state ^ (seed * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;
    $display("test %s, seed %0d, clk period %0d ps", test_name, seed, high_ps + low_ps);
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "crossings": test_crossings();
      "interfaces": test_interfaces();
      default: test_cases();
    endcase
    finish_run();
  end

endmodule
