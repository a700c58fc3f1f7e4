// Unit bench of orxeq_output with a credit-limited source
`timescale 1ns/1ps

module output_tb;

  logic clk = 1'b0;
  always #0.47 clk = ~clk;

  localparam int LATENCY = 12;

  logic        rst_n = 1'b0;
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

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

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
      in_flight <= in_flight + int'(issue) - int'(out_pop);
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
  assign fs_valid = pipe_valid[LATENCY-1];
  assign fs_index = pipe_index[LATENCY-1];
  assign fs_kind = source_kind;
  assign fs_yf = {source_tag[15:0], 6'd0, fs_index};
  assign fs_xd = ~{source_tag[15:0], 6'd0, fs_index};

  always @(posedge clk) begin
    if (in_flight > max_in_flight) begin
      max_in_flight <= in_flight;
    end
  end

  // Sink: checks order and framing
  int received;
  int first_cycle;
  int last_cycle;
  int cycle;
  int ready_percent = 100;
  logic [31:0] sink_tag;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!m_out_tvalid && (m_out_tuser !== 1'b0 || m_out_tlast !== 1'b0)) begin
      errors++;
      $display("FAIL flags without tvalid at %0t", $time);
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

  initial begin
    cycle = 0;
    received = 0;
    step(3);
    check(!m_out_tvalid && !m_out_tuser && !m_out_tlast, "outputs low in reset");
    rst_n = 1;
    step();

    // Full rate, then backpressure
    frame(100, 32'h0000_1111);
    check(last_cycle - first_cycle + 1 <= 2048, "one pair every two cycles");
    rst_n = 0;
    step();
    rst_n = 1;
    step();
    frame(50, 32'h0000_2222);
    rst_n = 0;
    step();
    rst_n = 1;
    step();
    frame(10, 32'h0000_3333);

    // Other pass kinds are ignored
    rst_n = 0;
    step();
    rst_n = 1;
    source_kind = 2'd1;
    source_on = 1;
    step(100);
    check(!m_out_tvalid, "filter pass results not pushed");
    source_on = 0;
    source_kind = 2'd2;

    // Core reset with the sink stalled in mid-frame, then a full frame starting with tuser
    rst_n = 0;
    step();
    rst_n = 1;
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
    rst_n = 0;
    #0.01;
    check(!m_out_tvalid, "tvalid drops with reset");
    step();
    source_on = 0;
    check(!m_out_tvalid && !out_pop, "FIFO empty in reset");
    rst_n = 1;
    #0.01;
    check(!m_out_tvalid, "empty in the first cycle after reset");
    step(5);
    check(!m_out_tvalid, "nothing left of the cut frame");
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
