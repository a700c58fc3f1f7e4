// Capture stamps and core resets at the end of a job, at the ports of orxeq
module sequencer_cases_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_DELAY_INIT = 12'h020;
  localparam logic [11:0] ADDR_FREQ_INIT = 12'h024;
  localparam logic [11:0] ADDR_DELAY = 12'h040;
  localparam logic [11:0] ADDR_TIMESTAMP = 12'h054;
  localparam logic [11:0] ADDR_FRAME = 12'h058;

  localparam logic [31:0] CTRL_SYNC_ARM = 32'h1;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_CORE_IN_RESET = 4;
  localparam logic [31:0] IRQ_DONE = 32'h01;
  localparam logic [31:0] IRQ_OVERRUN = 32'h10;
  localparam logic [31:0] IRQ_ALL = 32'h1F;

  // Result registers 0x040 to 0x074, and the lines of expect_regs.hex that hold them (-1: TIMESTAMP and FRAME,
  // which the file leaves out)
  localparam int RESULTS = 14;
  localparam logic [11:0] RESULT_ADDRESS [RESULTS] = '{12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054,
                                                       12'h058, 12'h05C, 12'h060, 12'h064, 12'h068, 12'h06C,
                                                       12'h070, 12'h074};
  localparam int RESULT_LINE [RESULTS] = '{0, 1, 2, 3, 4, -1, -1, 11, 5, 6, 7, 8, 9, 10};
  localparam int LINE_EVENTS = 12;
  localparam int REG_LINES = 13;

  localparam int SAMPLES = 1024;
  localparam int MAX_CAPTURES = 3;
  localparam int MAX_FRAMES = 16;
  localparam int LITE_TIMEOUT = 200;
  localparam int STREAM_TIMEOUT = 20000;
  localparam int JOB_TIMEOUT = 160000;

  // Pair of the output frame whose transfer anchors the reset, and the pair from which triggers are sent
  localparam int ANCHOR_PAIR = 1000;
  localparam int BURST_PAIR = 1000;

  // A pin that falls after edge n puts the logic in reset from edge n + 3 on. It stays low for the minimum of two
  // edges.
  localparam int RESET_ENTRY = 3;
  localparam int RESET_EDGES = 2;

  // ports
  logic clk = 0;
  logic lite_clk = 0;
  logic rst_n;
  logic lite_rst_n;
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clk edges so far, counted by the clock process
  int clk_edge = 0;

  // verdict
  int errors = 0;
  int case_lines = 0;
  int case_failures = 0;

  function automatic void error(input string text);
    errors++;
    $display("ERROR at edge %0d: %s", clk_edge, text);
  endfunction

  function automatic void case_line(input string name, input bit pass, input string figures);
    case_lines++;
    if (!pass)
      case_failures++;
    $display("CASE %s %s %s", name, pass ? "PASS" : "FAIL", figures);
  endfunction

  task automatic finish_run();
    if (errors == 0 && case_failures == 0 && case_lines > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, %0d of %0d cases failed", errors, case_failures, case_lines);
    $finish;
  endtask

  task automatic fatal(input string text);
    error(text);
    finish_run();
    forever @(negedge clk);
  endtask

  // Clocks
  // Both change in one step, and lite_clk rises at every even clk edge, so edge n is a lite_clk edge when n is even.
  initial forever begin
    clk_edge++;
    clk = 1;
    lite_clk = clk_edge % 2 == 0;
    #0.471;
    clk = 0;
    #0.47;
  end

  function automatic bit lite_edge(input int edge_number);
    return edge_number % 2 == 0;
  endfunction

  function automatic string phase_name(input int edge_number);
    return lite_edge(edge_number) ? "lite_clk edge" : "no lite_clk edge";
  endfunction

  // Reset pins
  // Both fall 1 ps after power-up so that the synchronizers see a falling edge. Later changes are planned by edge
  // number and made at the falling clk edge after it.
  int core_fall_after = -1;
  int core_rise_after = 8;
  int lite_rise_after = 8;

  initial begin
    rst_n = 1;
    lite_rst_n = 1;
    #0.001;
    rst_n = 0;
    lite_rst_n = 0;
    forever begin
      @(negedge clk);
      if (clk_edge == core_fall_after)
        rst_n = 0;
      if (clk_edge == core_rise_after)
        rst_n = 1;
      if (clk_edge == lite_rise_after)
        lite_rst_n = 1;
    end
  end

  // The pin falls after edge first - 3 and rises after first - 1, two clk cycles, so edge first is the first one
  // in reset.
  function automatic void plan_core_reset(input int first);
    core_fall_after = first - RESET_ENTRY;
    core_rise_after = core_fall_after + RESET_EDGES;
  endfunction

  // m_out_tready is high from the end of the first reset on.
  always @(negedge clk)
    m_out_tready = clk_edge > 16;

  // Capture-sync bus
  // The word of edge n is put on the bus after edge n - 1. Idle words carry a running timestamp far from the
  // stamps of the cases, and frame 0.
  logic [31:0] bus_time = 32'h1000_0000;
  int trigger_edge = -1;
  logic [31:0] trigger_stamp = 0;
  logic [6:0] trigger_frame = 0;

  // Burst: a trigger every other cycle from pair BURST_PAIR of a frame until a capture starts
  bit burst_armed = 0;
  int burst_frame = 0;
  bit burst_running = 0;
  bit burst_slot = 0;
  int burst_sent = 0;
  int burst_ready_edge = 0;
  bit burst_done = 0;

  int frames = 0;
  int frame_position = 0;

  initial forever begin
    @(negedge clk);
    bus_time++;
    if (burst_running && s_ref_tready) begin
      burst_running = 0;
      burst_done = 1;
      burst_ready_edge = clk_edge;
    end
    if (burst_armed && frames == burst_frame + 1 && frame_position >= BURST_PAIR) begin
      burst_armed = 0;
      burst_running = 1;
      burst_slot = 0;
      burst_sent = 0;
    end
    if (clk_edge + 1 == trigger_edge) begin
      sync_s_i = {trigger_frame, trigger_stamp, 1'b1};
    end else if (burst_running && !burst_slot) begin
      sync_s_i = {trigger_frame, trigger_stamp, 1'b1};
      burst_sent++;
    end else begin
      sync_s_i = {7'd0, bus_time, 1'b0};
    end
    burst_slot = burst_running && !burst_slot;
  end

  task automatic arm_burst(input int frame, input logic [31:0] stamp, input logic [6:0] frame_index);
    trigger_stamp = stamp;
    trigger_frame = frame_index;
    burst_frame = frame;
    burst_done = 0;
    burst_armed = 1;
  endtask

  // Output frames at the port, and the planned reset from the anchor pair of a frame
  int frame_anchor_edge [MAX_FRAMES];
  bit reset_armed = 0;
  int reset_frame = 0;
  int finish_offset = 0;
  int reset_shift = 0;

  always @(posedge clk) begin
    if (m_out_tvalid && m_out_tready) begin
      if (m_out_tuser) begin
        frames++;
        frame_position = 0;
      end else begin
        frame_position++;
      end
      if (frames > 0 && frames <= MAX_FRAMES && frame_position == ANCHOR_PAIR) begin
        frame_anchor_edge[frames - 1] = clk_edge;
        if (reset_armed && frames - 1 == reset_frame) begin
          reset_armed = 0;
          plan_core_reset(clk_edge + finish_offset + reset_shift);
        end
      end
    end
  end

  // Sequencer ports: the edges that raise ev_done (the edge that ends FINISH) and ev_overrun (the edge that drops
  // a request), and the arrival of the output pass's residual
  int done_edge = 0;
  int overrun_edge = 0;
  int out_residual_edge = 0;
  bit ev_done_before = 0;
  bit ev_overrun_before = 0;

  always @(negedge clk) begin
    if (dut.u_sequencer.ev_done && !ev_done_before)
      done_edge = clk_edge;
    ev_done_before = dut.u_sequencer.ev_done;
    if (dut.u_sequencer.ev_overrun && !ev_overrun_before)
      overrun_edge = clk_edge;
    ev_overrun_before = dut.u_sequencer.ev_overrun;
    if (dut.u_sequencer.res_valid && dut.u_sequencer.res_kind == 2'd2)
      out_residual_edge = clk_edge;
  end

  // irq rises at the port
  int irq_rise_edge = 0;
  int irq_rises = 0;
  bit irq_before = 0;

  always @(negedge clk) begin
    if (irq && !irq_before) begin
      irq_rise_edge = clk_edge;
      irq_rises++;
    end
    irq_before = irq;
  end

  // AXI4-Lite master, one transfer at a time, requests driven half a clk period after a lite_clk edge
  task automatic lite_slot();
    @(posedge lite_clk);
    @(negedge clk);
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int steps;
    address_done = 0;
    data_done = 0;
    steps = 0;
    lite_slot();
    s_lite_awaddr = address;
    s_lite_wdata = data;
    s_lite_wstrb = 4'hF;
    s_lite_awvalid = 1;
    s_lite_wvalid = 1;
    s_lite_bready = 1;
    forever begin
      @(posedge lite_clk);
      if (s_lite_bvalid && address_done && data_done)
        break;
      if (s_lite_awvalid && s_lite_awready)
        address_done = 1;
      if (s_lite_wvalid && s_lite_wready)
        data_done = 1;
      @(negedge clk);
      s_lite_awvalid = !address_done;
      s_lite_wvalid = !data_done;
      steps++;
      if (steps > LITE_TIMEOUT)
        fatal($sformatf("write to %h not answered", address));
    end
    @(negedge clk);
    s_lite_awvalid = 0;
    s_lite_wvalid = 0;
    s_lite_bready = 0;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    bit address_done;
    int steps;
    address_done = 0;
    steps = 0;
    lite_slot();
    s_lite_araddr = address;
    s_lite_arvalid = 1;
    s_lite_rready = 1;
    forever begin
      @(posedge lite_clk);
      if (s_lite_rvalid && address_done) begin
        data = s_lite_rdata;
        break;
      end
      if (s_lite_arvalid && s_lite_arready)
        address_done = 1;
      @(negedge clk);
      s_lite_arvalid = !address_done;
      steps++;
      if (steps > LITE_TIMEOUT)
        fatal($sformatf("read of %h not answered", address));
    end
    @(negedge clk);
    s_lite_arvalid = 0;
    s_lite_rready = 0;
  endtask

  task automatic wait_core_running();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      lite_read(ADDR_STATUS, status);
      polls++;
      if (polls > 50)
        fatal("STATUS.CORE_IN_RESET still set long after rst_n rose");
    end while (status[STATUS_CORE_IN_RESET]);
  endtask

  task automatic wait_busy();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      lite_read(ADDR_STATUS, status);
      polls++;
      if (polls > 200)
        fatal("STATUS.BUSY not set while a full pair waits");
    end while (!status[STATUS_BUSY]);
  endtask

  task automatic wait_irq_rises(input int count, input string when);
    int waited;
    waited = 0;
    while (irq_rises < count) begin
      @(negedge clk);
      waited++;
      if (waited > JOB_TIMEOUT)
        fatal($sformatf("no interrupt %s", when));
    end
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_edge(input int number);
    while (clk_edge < number)
      @(negedge clk);
  endtask

  // Case vectors
  // Words are one bit wider than the files', and the top bit marks a word that no file line filled.
  logic [32:0] ref_mem [MAX_CAPTURES * SAMPLES];
  logic [32:0] obs_mem [MAX_CAPTURES * SAMPLES];
  logic [32:0] config_mem [MAX_CAPTURES * 2];
  logic [32:0] regs_mem [MAX_CAPTURES * REG_LINES];
  string case_files [4] = '{"ref.hex", "obs.hex", "config.hex", "expect_regs.hex"};

  task automatic load_case(input string name, input int captures);
    string folder;
    int handle;
    folder = {"tests/cases/", name, "/"};
    foreach (case_files[i]) begin
      handle = $fopen({folder, case_files[i]}, "r");
      if (handle == 0)
        fatal($sformatf("case %s has no %s", name, case_files[i]));
      $fclose(handle);
    end
    foreach (ref_mem[i]) begin
      ref_mem[i] = {1'b1, 32'd0};
      obs_mem[i] = {1'b1, 32'd0};
    end
    foreach (config_mem[i])
      config_mem[i] = {1'b1, 32'd0};
    foreach (regs_mem[i])
      regs_mem[i] = {1'b1, 32'd0};
    $readmemh({folder, "ref.hex"}, ref_mem, 0, captures * SAMPLES - 1);
    $readmemh({folder, "obs.hex"}, obs_mem, 0, captures * SAMPLES - 1);
    $readmemh({folder, "config.hex"}, config_mem, 0, captures * 2 - 1);
    $readmemh({folder, "expect_regs.hex"}, regs_mem, 0, captures * REG_LINES - 1);
    if (ref_mem[captures * SAMPLES - 1][32] || obs_mem[captures * SAMPLES - 1][32]
        || config_mem[captures * 2 - 1][32] || regs_mem[captures * REG_LINES - 1][32])
      fatal($sformatf("case %s does not hold %0d captures", name, captures));
  endtask

  function automatic logic [31:0] expected_line(input int index, input int line);
    return regs_mem[index * REG_LINES + line][31:0];
  endfunction

  // Jobs
  int last_sample_edge = 0;

  task automatic configure(input logic [31:0] delay_init, input logic [31:0] freq_init);
    lite_write(ADDR_DELAY_INIT, delay_init);
    lite_write(ADDR_FREQ_INIT, freq_init);
  endtask

  task automatic wait_ready(input string when);
    int waited;
    waited = 0;
    while (!s_ref_tready || !s_obs_tready) begin
      @(negedge clk);
      waited++;
      if (waited > 100)
        fatal($sformatf("no capture started %s", when));
    end
  endtask

  // Both streams of one capture in step. With parity 0 or 1 the last sample is held until it can be taken at an
  // edge whose number has that parity.
  task automatic stream_capture(input int index, input int parity);
    int sent;
    int waited;
    bit hold;
    sent = 0;
    waited = 0;
    while (sent < SAMPLES) begin
      @(negedge clk);
      hold = sent == SAMPLES - 1 && parity >= 0 && (clk_edge + 1) % 2 != parity;
      s_ref_tvalid = !hold;
      s_obs_tvalid = !hold;
      s_ref_tdata = ref_mem[index * SAMPLES + sent][31:0];
      s_obs_tdata = obs_mem[index * SAMPLES + sent][31:0];
      @(posedge clk);
      if (!hold && s_ref_tready != s_obs_tready)
        error($sformatf("s_ref_tready %b and s_obs_tready %b differ at sample %0d", s_ref_tready, s_obs_tready,
                        sent));
      if (!hold && s_ref_tready && s_obs_tready) begin
        sent++;
        last_sample_edge = clk_edge;
        waited = 0;
      end else begin
        waited++;
        if (waited > STREAM_TIMEOUT)
          fatal($sformatf("streams stopped after %0d of %0d samples", sent, SAMPLES));
      end
    end
    @(negedge clk);
    s_ref_tvalid = 0;
    s_obs_tvalid = 0;
  endtask

  task automatic command_capture(input int index, input int parity);
    lite_write(ADDR_COMMAND, 32'h1);
    wait_ready("after a COMMAND write");
    stream_capture(index, parity);
  endtask

  // Capture stamps
  // Pair A is started by a trigger and pair B by a command. Near the end of each job's output pass a burst of
  // triggers finds both pairs full until the job's pair is freed, and the first trigger after that starts a capture
  // into it, some cycles before FINISH. The job's TIMESTAMP and FRAME must still be those of its own capture.
  task automatic stamp_job(input string name, input int frame, input logic [31:0] stamp,
                           input logic [6:0] frame_index, input logic [31:0] expected_delay, input int next_capture);
    logic [31:0] status;
    logic [31:0] timestamp;
    logic [31:0] frame_value;
    logic [31:0] delay;
    int rises;
    bit pass;
    string problems;
    rises = irq_rises;
    arm_burst(frame, 32'h0000_2222, 7'h22);
    while (!burst_done) begin
      @(negedge clk);
      if (frames > frame + 1)
        fatal($sformatf("%s: the burst of frame %0d started no capture", name, frame));
    end
    if (next_capture >= 0)
      stream_capture(next_capture, -1);
    wait_irq_rises(rises + 1, $sformatf("for the job of frame %0d", frame));
    lite_read(ADDR_IRQ_STATUS, status);
    lite_write(ADDR_IRQ_STATUS, IRQ_ALL);
    lite_read(ADDR_TIMESTAMP, timestamp);
    lite_read(ADDR_FRAME, frame_value);
    lite_read(ADDR_DELAY, delay);

    pass = 1;
    problems = "";
    if (timestamp !== stamp || frame_value !== {25'd0, frame_index}) begin
      pass = 0;
      problems = {problems, $sformatf(", expected %h and %h", stamp, frame_index)};
    end
    if (delay !== expected_delay) begin
      pass = 0;
      problems = {problems, $sformatf(", DELAY %h is not the job's %h", delay, expected_delay)};
    end
    if (!status[0] || !status[4]) begin
      pass = 0;
      problems = {problems, ", DONE or OVERRUN missing"};
    end
    // The capture must start at or before the edge that ends FINISH, which is at most two edges before irq rises.
    if (burst_ready_edge > irq_rise_edge - 2) begin
      pass = 0;
      problems = {problems, ", capture started after FINISH"};
    end
    case_line(name, pass, $sformatf(
      "TIMESTAMP %h FRAME %h, IRQ_STATUS %h, %0d triggers, capture into the job's pair %0d edges before irq%s",
      timestamp, frame_value, status, burst_sent, irq_rise_edge - burst_ready_edge, problems));
  endtask

  task automatic test_stamp();
    load_case("workload", 3);
    wait_core_running();
    lite_write(ADDR_IRQ_ENABLE, IRQ_DONE);
    lite_write(ADDR_CTRL, CTRL_SYNC_ARM);

    // pair A by trigger, pair B by command
    configure(config_mem[0][31:0], config_mem[1][31:0]);
    trigger_stamp = 32'h0000_1111;
    trigger_frame = 7'h11;
    @(negedge clk);
    trigger_edge = clk_edge + 4;
    wait_ready("after the trigger");
    stream_capture(0, -1);
    wait_busy();
    configure(config_mem[2][31:0], config_mem[3][31:0]);
    command_capture(1, -1);

    // job on pair A, whose pair is filled again from the burst; then the job on pair B
    stamp_job("stamp_trigger", 0, 32'h0000_1111, 7'h11, expected_line(0, 0), 2);
    stamp_job("stamp_command", 1, 32'h0, 7'h0, expected_line(1, 0), -1);
  endtask

  // Core reset at the end of a job
  // Muted jobs (an observation of zeros) are the shortest. Their results do not depend on FREQ_INIT, except FREQ
  // itself, which keeps it, so each job is given its own FREQ_INIT and reports results that differ from the
  // job's before it.
  localparam logic [31:0] FREQ_STEP = 32'h0010_0000;

  logic [31:0] previous [RESULTS];
  logic [31:0] fresh [RESULTS];
  logic [31:0] seen [RESULTS];

  int finish_from_anchor = 0;
  int finish_from_residual = 0;
  int finish_from_sample = 0;

  task automatic read_results(output logic [31:0] values [RESULTS]);
    foreach (values[i])
      lite_read(RESULT_ADDRESS[i], values[i]);
  endtask

  function automatic void expect_muted(input logic [31:0] freq_init, output logic [31:0] values [RESULTS]);
    foreach (values[i])
      values[i] = RESULT_LINE[i] < 0 ? 32'h0 : expected_line(0, RESULT_LINE[i]);
    values[1] = freq_init;
  endfunction

  function automatic int differing(input logic [31:0] left [RESULTS], input logic [31:0] right [RESULTS]);
    int count;
    count = 0;
    foreach (left[i])
      if (left[i] !== right[i])
        count++;
    return count;
  endfunction

  // Calibration: one muted job without a reset gives the edge that ends FINISH against the anchor pair at the
  // port, the last sample and the output pass's residual. The job's timing from its last sample on is fixed, so
  // later jobs hit the same edges.
  task automatic calibrate();
    logic [31:0] status;
    int rises;
    rises = irq_rises;
    configure(config_mem[0][31:0], FREQ_STEP);
    command_capture(0, -1);
    wait_irq_rises(rises + 1, "for the calibration job");
    wait_edges(4);
    lite_read(ADDR_IRQ_STATUS, status);
    lite_write(ADDR_IRQ_STATUS, IRQ_ALL);
    read_results(previous);
    expect_muted(FREQ_STEP, fresh);
    if (status !== expected_line(0, LINE_EVENTS) || differing(previous, fresh) != 0)
      fatal($sformatf("calibration job: IRQ_STATUS %h, FREQ %h, %0d result registers differ from the vectors",
                      status, previous[1], differing(previous, fresh)));
    finish_from_anchor = done_edge - frame_anchor_edge[frames - 1];
    finish_from_residual = done_edge - out_residual_edge;
    finish_from_sample = done_edge - last_sample_edge;
    $display("calibration: FINISH ends %0d edges after pair %0d is taken and %0d after the last sample",
             finish_from_anchor, ANCHOR_PAIR, finish_from_sample);
    if (finish_from_anchor < RESET_ENTRY + 1)
      fatal("the anchor pair comes too late to plan the reset");
  endtask

  // One job cut by a reset whose first edge is the edge that ends FINISH (shift 0) or the one after (shift 1),
  // with the edge that ends FINISH on a lite_clk edge or between two.
  task automatic reset_job(input string name, input int shift, input bit on_lite, input int number);
    logic [31:0] status;
    logic [31:0] freq_init;
    bit done_path;
    bit previous_path;
    bit placed;
    int finish_edge;
    int frame;
    int waited;
    string figures;
    freq_init = FREQ_STEP * (number + 2);
    configure(config_mem[0][31:0], freq_init);
    expect_muted(freq_init, fresh);
    if (differing(previous, fresh) == 0)
      fatal($sformatf("%s: the new results equal the previous ones", name));

    frame = frames;
    finish_offset = finish_from_anchor;
    reset_shift = shift;
    reset_frame = frame;
    reset_armed = 1;
    command_capture(0, (((on_lite ? 0 : 1) - finish_from_sample) % 2 + 2) % 2);

    waited = 0;
    while (reset_armed || clk_edge < core_rise_after + 8) begin
      @(negedge clk);
      waited++;
      if (waited > JOB_TIMEOUT)
        fatal($sformatf("%s: the job did not reach pair %0d", name, ANCHOR_PAIR));
    end
    wait_core_running();
    wait_edges(16);

    lite_read(ADDR_IRQ_STATUS, status);
    read_results(seen);
    done_path = status === expected_line(0, LINE_EVENTS) && differing(seen, fresh) == 0 && irq;
    previous_path = status === 32'h0 && differing(seen, previous) == 0 && !irq;

    // The reset must have come where FINISH ends in the calibration job, counted from this job's own residual,
    // and on the wanted phase.
    finish_edge = core_fall_after + RESET_ENTRY - shift;
    placed = finish_edge - out_residual_edge == finish_from_residual && lite_edge(finish_edge) == on_lite;
    if (shift == 1 && done_edge != finish_edge)
      placed = 0;

    figures = {$sformatf("IRQ_STATUS %h irq %b, FREQ %h (this job %h, previous %h), ", status, irq, seen[1], fresh[1],
                         previous[1]),
               $sformatf("%0d registers as this job's, %0d as the previous, ", RESULTS - differing(seen, fresh),
                         RESULTS - differing(seen, previous)),
               $sformatf("FINISH ends at edge %0d (%s), first edge in reset %0d", finish_edge,
                         phase_name(finish_edge), finish_edge + shift)};
    if (!placed)
      case_line(name, 0, {"job not placed as planned, ", figures});
    else if (done_path)
      case_line(name, 1, {"DONE with the new results, ", figures});
    else if (previous_path)
      case_line(name, 1, {"previous results without DONE, ", figures});
    else
      case_line(name, 0, figures);

    if (status !== 0)
      lite_write(ADDR_IRQ_STATUS, IRQ_ALL);
    previous = seen;
  endtask

  // A capture runs without samples, a trigger is dropped at edge n (its request cycle ends there with the core out
  // of reset), and the core's first edge in reset is n + 1. OVERRUN must still be set.
  task automatic overrun_reset(input string name, input bit on_lite);
    logic [31:0] status;
    int drop_edge;
    lite_write(ADDR_IRQ_STATUS, IRQ_ALL);
    lite_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    lite_write(ADDR_CTRL, CTRL_SYNC_ARM);
    lite_write(ADDR_COMMAND, 32'h1);
    wait_ready("after a COMMAND write");
    wait_edges(8);

    // The word loaded at edge n - 1 makes the request of the cycle that edge n ends.
    @(negedge clk);
    drop_edge = clk_edge + 8;
    if (lite_edge(drop_edge) != on_lite)
      drop_edge++;
    trigger_stamp = 32'h0000_3333;
    trigger_frame = 7'h33;
    trigger_edge = drop_edge - 1;
    plan_core_reset(drop_edge + 1);
    wait_until_edge(core_rise_after + 8);
    wait_core_running();
    wait_edges(16);

    lite_read(ADDR_IRQ_STATUS, status);
    if (overrun_edge != drop_edge)
      case_line(name, 0, $sformatf("trigger not dropped as planned, ev_overrun rose at edge %0d, not %0d",
                                   overrun_edge, drop_edge));
    else
      case_line(name, status === IRQ_OVERRUN && irq === 1,
                $sformatf("IRQ_STATUS %h irq %b, trigger dropped at edge %0d (%s), first edge in reset %0d", status,
                          irq, drop_edge, phase_name(drop_edge), drop_edge + 1));
    lite_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic test_reset();
    load_case("zero_obs", 1);
    wait_core_running();
    lite_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    calibrate();
    reset_job("reset_at_finish_on_lite", 0, 1, 0);
    reset_job("reset_at_finish_off_lite", 0, 0, 1);
    reset_job("reset_after_finish_on_lite", 1, 1, 2);
    reset_job("reset_after_finish_off_lite", 1, 0, 3);
    overrun_reset("overrun_reset_on_lite", 1);
    overrun_reset("overrun_reset_off_lite", 0);
  endtask

  // watchdog
  initial begin
    int limit;
    limit = 600000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (clk_edge >= limit);
    fatal($sformatf("watchdog: no verdict after %0d clk cycles", limit));
  end

  initial begin
    string test_name;
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "stamp": test_stamp();
      "reset": test_reset();
      default: fatal($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
