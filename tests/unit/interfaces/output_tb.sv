// Unit bench of orxeq_output with a credit-limited source
`timescale 1ns/1ps

module output_tb;

  logic clk = 1'b0;
  always #0.47 clk = ~clk;

  localparam int LATENCY = 12;

  int errors = 0;

  // Reset pin and synchronizer
  // The bench models the synchronizer as the interface describes it, so that every edge count below is taken from
  // the pin as in the core reset rules.
  logic rst_pin = 1'b0;
  logic scan_mode = 1'b0;
  logic release_meta = 1'b0;
  logic release_stable = 1'b0;
  logic aligned_first = 1'b0;
  logic aligned_second = 1'b0;
  logic rst_n;
  logic rst_n_early;

  always @(posedge clk or negedge rst_pin) begin
    if (!rst_pin) begin
      release_meta <= 1'b0;
      release_stable <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_stable <= release_meta;
    end
  end

  always @(posedge clk) begin
    aligned_first <= release_stable;
    aligned_second <= aligned_first;
  end

  assign rst_n = scan_mode ? rst_pin : aligned_second;
  assign rst_n_early = scan_mode ? rst_pin : aligned_first;

  logic        fs_valid;
  logic [9:0]  fs_index;
  logic [1:0]  fs_kind;
  logic [31:0] fs_yf;
  logic [31:0] fs_xd;
  logic [63:0] m_out_tdata;
  logic        m_out_tvalid;
  logic        m_out_tready = 1'b0;
  logic        m_out_tuser;
  logic        m_out_tlast;
  logic        out_pop;

  orxeq_output dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_early  (rst_n_early),
    .scan_en      (1'b0),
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

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", what, $realtime);
    end
  endtask

  // Stream outputs change only at clk edges
  realtime last_edge = 0.0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(m_out_tdata, m_out_tvalid, m_out_tuser, m_out_tlast) begin
    if ($realtime > 0.0 && $realtime != last_edge) begin
      errors++;
      $display("FAIL stream output changed between edges at %0t", $realtime);
    end
  end

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  // Front end model: one sample every two cycles while fewer than 16 are in flight, fixed pipeline latency
  logic        source_on = 1'b0;
  logic [1:0]  source_kind = 2'd2;
  logic [31:0] source_tag = '0;
  int          next_index;
  int          in_flight;
  int          max_in_flight;
  logic        issue;
  logic        direct_push = 1'b0;
  logic [9:0]  direct_index = '0;
  logic        phase;
  logic [LATENCY-1:0] pipe_valid;
  logic [9:0]  pipe_index [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= 0;
      in_flight <= 0;
      phase <= 1'b0;
      pipe_valid <= '0;
    end else begin
      phase <= !phase;
      in_flight <= in_flight + int'(issue) + int'(direct_push) - int'(out_pop);
      if (issue) begin
        next_index <= next_index + 1;
      end
      pipe_valid <= {pipe_valid[LATENCY-2:0], issue};
      pipe_index[0] <= 10'(next_index);
      for (int stage = 1; stage < LATENCY; stage++) begin
        pipe_index[stage] <= pipe_index[stage-1];
      end
    end
  end

  assign issue = source_on & phase & (in_flight < 16) & (next_index < 1024);
  assign fs_valid = pipe_valid[LATENCY-1] | direct_push;
  assign fs_index = direct_push ? direct_index : pipe_index[LATENCY-1];
  assign fs_kind = source_kind;
  assign fs_yf = {source_tag[15:0], 6'd0, fs_index};
  assign fs_xd = ~{source_tag[15:0], 6'd0, fs_index};

  always @(posedge clk) begin
    if (in_flight > max_in_flight) begin
      max_in_flight <= in_flight;
    end
  end

  // Sink: order, framing, and a waiting pair held until taken
  int received;
  int first_cycle;
  int last_cycle;
  int cycle;
  int ready_percent = 100;
  logic [31:0] sink_tag;
  logic        held = 1'b0;
  logic [65:0] held_word;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (held && rst_n_early && rst_n
        && (m_out_tvalid !== 1'b1 || {m_out_tlast, m_out_tuser, m_out_tdata} !== held_word)) begin
      errors++;
      $display("FAIL pair changed or withdrawn before it was taken at %0t", $realtime);
    end
    held <= m_out_tvalid && !m_out_tready;
    held_word <= {m_out_tlast, m_out_tuser, m_out_tdata};
    if (!m_out_tvalid && (m_out_tuser !== 1'b0 || m_out_tlast !== 1'b0)) begin
      errors++;
      $display("FAIL flags without tvalid at %0t", $realtime);
    end
    if (m_out_tvalid && m_out_tready) begin
      if (m_out_tdata[31:0] !== ~{sink_tag[15:0], 6'd0, 10'(received)}
          || m_out_tdata[63:32] !== {sink_tag[15:0], 6'd0, 10'(received)}) begin
        errors++;
        $display("FAIL pair %0d data %016h", received, m_out_tdata);
      end
      if (m_out_tuser !== (received == 0) || m_out_tlast !== (received == 1023)) begin
        errors++;
        $display("FAIL pair %0d tuser %b tlast %b", received, m_out_tuser, m_out_tlast);
      end
      if (received == 0) begin
        first_cycle <= cycle;
      end
      last_cycle <= cycle;
      received <= received + 1;
    end
  end

  always @(posedge clk) begin
    #0.1;
    m_out_tready = ($urandom % 100) < ready_percent;
  end

  task automatic frame(input int percent, input logic [31:0] tag);
    int cycles;
    ready_percent = percent;
    source_tag = tag;
    sink_tag = tag;
    received = 0;
    max_in_flight = 0;
    source_on = 1;
    cycles = 0;
    while (received < 1024 && cycles < 40000) begin
      step();
      cycles++;
    end
    source_on = 0;
    step(20);
    check(received == 1024, "1024 pairs");
    check(!m_out_tvalid, "FIFO empty after the frame");
    check(max_in_flight <= 16, "credit limit");
    $display("frame ready %0d%%: output_cycles %0d, most in flight %0d", percent, last_cycle - first_cycle + 1,
             max_in_flight);
  endtask

  // Shortest reset pin, from right after an edge
  // tvalid is 0 right after the second edge of the fall, and the domain leaves reset right after the fourth edge of
  // the release.
  task automatic core_reset(input string what);
    rst_pin = 0;
    step(2);
    check(!m_out_tvalid, $sformatf("%s: tvalid 0 right after edge 2 of the fall", what));
    rst_pin = 1;
    release_reset(what);
  endtask

  task automatic release_reset(input string what);
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      step();
      check(!m_out_tvalid && !m_out_tuser && !m_out_tlast,
            $sformatf("%s: outputs low after edge %0d of the release", what, edge_number));
    end
    check(rst_n, $sformatf("%s: domain out of reset after edge 4 of the release", what));
  endtask

  int received_at_reset;

  initial begin
    cycle = 0;
    received = 0;
    step(3);
    check(!m_out_tvalid && !m_out_tuser && !m_out_tlast, "outputs low in reset");
    rst_pin = 1;
    release_reset("power-up");

    // Full rate, then backpressure
    frame(100, 32'h0000_1111);
    check(last_cycle - first_cycle + 1 <= 2048, "one pair every two cycles");
    core_reset("after frame 1");
    frame(50, 32'h0000_2222);
    core_reset("after frame 2");
    frame(10, 32'h0000_3333);

    // Other pass kinds are ignored
    core_reset("after frame 3");
    source_kind = 2'd1;
    source_on = 1;
    step(100);
    check(!m_out_tvalid, "filter pass results not pushed");
    source_on = 0;
    source_kind = 2'd2;

    // Core reset with the sink stalled in mid-frame, then a full frame starting with tuser
    core_reset("after the filter pass");
    ready_percent = 0;
    source_tag = 32'h4444;
    sink_tag = 32'h4444;
    received = 0;
    source_on = 1;
    step(200);
    check(m_out_tvalid && m_out_tuser, "first pair waiting with tuser");
    ready_percent = 100;
    step(100);
    ready_percent = 0;
    step(100);
    check(m_out_tvalid && !m_out_tuser, "stalled in mid-frame");
    rst_pin = 0;
    step(2);
    check(!m_out_tvalid, "tvalid 0 right after edge 2 of the fall in mid-frame");
    received_at_reset = received;
    ready_percent = 100;
    step();
    source_on = 0;
    check(!m_out_tvalid && !out_pop, "FIFO empty in reset");
    step();
    check(!m_out_tvalid && !out_pop, "FIFO stays empty in reset");
    rst_pin = 1;
    release_reset("mid-frame");
    check(!m_out_tvalid, "empty in the first cycle after reset");
    step(5);
    check(!m_out_tvalid, "nothing left of the cut frame");
    check(received == received_at_reset, "no pair taken from edge 2 of the fall on");

    // Pair pushed at the first edge out of reset
    core_reset("before the early push");
    sink_tag = 32'h6666;
    source_tag = 32'h6666;
    received = 0;
    direct_index = 10'd0;
    direct_push = 1;
    step();
    direct_push = 0;
    step(10);
    check(received == 1 && !m_out_tvalid, "pair pushed at the first edge out of reset is sent");

    // Scan mode: the pin drives the domain directly
    core_reset("before scan mode");
    scan_mode = 1;
    ready_percent = 0;
    source_tag = 32'h7777;
    sink_tag = 32'h7777;
    received = 0;
    source_on = 1;
    step(100);
    check(m_out_tvalid, "pairs waiting before the scan-mode reset");
    rst_pin = 0;
    step();
    check(!m_out_tvalid && !m_out_tuser && !m_out_tlast, "scan mode: tvalid 0 right after the first edge with the pin low");
    source_on = 0;
    step();
    rst_pin = 1;
    step(4);
    scan_mode = 0;
    step();
    check(!m_out_tvalid, "scan mode: empty after the reset");

    frame(70, 32'h0000_5555);

    step(2);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
