// Four-state run of orxeq from an uninitialized start: control outputs must be known after reset

`timescale 1ps / 1ps

module orxeq_xcheck_tb;

  localparam int HALF_PERIOD = 471;
  localparam int WAIT_LIMIT = 200;

  logic        clk = 1'b0;
  logic        lite_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        lite_rst_n = 1'b1;

  logic [31:0] s_ref_tdata = 32'd0;
  logic        s_ref_tvalid = 1'b0;
  logic        s_ref_tready;
  logic [31:0] s_obs_tdata = 32'd0;
  logic        s_obs_tvalid = 1'b0;
  logic        s_obs_tready;

  logic [11:0] s_lite_awaddr = 12'd0;
  logic        s_lite_awvalid = 1'b0;
  logic        s_lite_awready;
  logic [31:0] s_lite_wdata = 32'd0;
  logic [3:0]  s_lite_wstrb = 4'd0;
  logic        s_lite_wvalid = 1'b0;
  logic        s_lite_wready;
  logic [1:0]  s_lite_bresp;
  logic        s_lite_bvalid;
  logic        s_lite_bready = 1'b0;
  logic [11:0] s_lite_araddr = 12'd0;
  logic        s_lite_arvalid = 1'b0;
  logic        s_lite_arready;
  logic [31:0] s_lite_rdata;
  logic [1:0]  s_lite_rresp;
  logic        s_lite_rvalid;
  logic        s_lite_rready = 1'b0;

  logic [63:0] m_out_tdata;
  logic        m_out_tvalid;
  logic        m_out_tready = 1'b1;
  logic        m_out_tuser;
  logic        m_out_tlast;
  logic        irq;

  logic [39:0] sync_s_i = 40'd0;
  logic [39:0] sync_n_o;
  logic [7:0]  scan_out;

  orxeq #(
    .LANES (3)
  ) dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .s_ref_tdata    (s_ref_tdata),
    .s_ref_tvalid   (s_ref_tvalid),
    .s_ref_tready   (s_ref_tready),
    .s_obs_tdata    (s_obs_tdata),
    .s_obs_tvalid   (s_obs_tvalid),
    .s_obs_tready   (s_obs_tready),
    .s_lite_awaddr  (s_lite_awaddr),
    .s_lite_awvalid (s_lite_awvalid),
    .s_lite_awready (s_lite_awready),
    .s_lite_wdata   (s_lite_wdata),
    .s_lite_wstrb   (s_lite_wstrb),
    .s_lite_wvalid  (s_lite_wvalid),
    .s_lite_wready  (s_lite_wready),
    .s_lite_bresp   (s_lite_bresp),
    .s_lite_bvalid  (s_lite_bvalid),
    .s_lite_bready  (s_lite_bready),
    .s_lite_araddr  (s_lite_araddr),
    .s_lite_arvalid (s_lite_arvalid),
    .s_lite_arready (s_lite_arready),
    .s_lite_rdata   (s_lite_rdata),
    .s_lite_rresp   (s_lite_rresp),
    .s_lite_rvalid  (s_lite_rvalid),
    .s_lite_rready  (s_lite_rready),
    .m_out_tdata    (m_out_tdata),
    .m_out_tvalid   (m_out_tvalid),
    .m_out_tready   (m_out_tready),
    .m_out_tuser    (m_out_tuser),
    .m_out_tlast    (m_out_tlast),
    .irq            (irq),
    .sync_s_i       (sync_s_i),
    .sync_n_o       (sync_n_o),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  // lite_clk toggles in the same step as every rising edge of clk, so both domains see aligned edges.
  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    lite_clk = !lite_clk;
    #HALF_PERIOD;
    clk = 1'b0;
  end

  // Control outputs, sampled before every rising edge of clk
  logic        checking = 1'b0;
  int          cycles = 0;
  int          unknown = 0;
  int          errors = 0;
  int          failures = 0;
  int          shown = 0;
  logic [10:0] controls;

  assign controls = {s_ref_tready, s_obs_tready, m_out_tvalid, m_out_tuser, m_out_tlast, s_lite_awready,
                     s_lite_wready, s_lite_bvalid, s_lite_arready, s_lite_rvalid, irq};

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      if ($isunknown(controls) || (s_lite_bvalid === 1'b1 && s_lite_bresp !== 2'd0) ||
          (s_lite_rvalid === 1'b1 && s_lite_rresp !== 2'd0)) begin
        unknown++;
        if (shown < 20) begin
          shown++;
          $display("XCHECK ERROR at %0t ps: s_ref_tready %b s_obs_tready %b m_out_tvalid %b m_out_tuser %b m_out_tlast %b",
                   $time, s_ref_tready, s_obs_tready, m_out_tvalid, m_out_tuser, m_out_tlast);
          $display("XCHECK ERROR   awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b",
                   s_lite_awready, s_lite_wready, s_lite_bvalid, s_lite_bresp, s_lite_arready, s_lite_rvalid,
                   s_lite_rresp, irq);
        end
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // One lite_clk cycle: from a falling edge of clk just after a lite_clk rise to the next one
  task automatic lite_cycle();
    @(posedge lite_clk);
    @(negedge clk);
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    logic address_done;
    logic data_done;
    s_lite_awaddr = address;
    s_lite_awvalid = 1'b1;
    s_lite_wdata = data;
    s_lite_wstrb = 4'hF;
    s_lite_wvalid = 1'b1;
    s_lite_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < WAIT_LIMIT) begin
      @(posedge lite_clk);
      if (s_lite_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_lite_wready === 1'b1) begin
        data_done = 1'b1;
      end
      @(negedge clk);
      if (address_done) begin
        s_lite_awvalid = 1'b0;
      end
      if (data_done) begin
        s_lite_wvalid = 1'b0;
      end
      waited++;
    end
    while (s_lite_bvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      lite_cycle();
      waited++;
    end
    lite_cycle();
    s_lite_bready = 1'b0;
    if (waited >= WAIT_LIMIT) begin
      $display("XCHECK ERROR write of 0x%03h got no response", address);
      errors++;
    end
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    s_lite_araddr = address;
    s_lite_arvalid = 1'b1;
    s_lite_rready = 1'b1;
    waited = 0;
    while (waited < WAIT_LIMIT) begin
      @(posedge lite_clk);
      waited++;
      if (s_lite_arready === 1'b1) begin
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    s_lite_arvalid = 1'b0;
    while (s_lite_rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      lite_cycle();
      waited++;
    end
    data = s_lite_rdata;
    lite_cycle();
    s_lite_rready = 1'b0;
    if (waited >= WAIT_LIMIT) begin
      $display("XCHECK ERROR read of 0x%03h got no data", address);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    lite_read(address, data);
    if (data !== expected) begin
      $display("XCHECK ERROR read 0x%03h returned %h, expected %h", address, data, expected);
      errors++;
    end
  endtask

  // Samples are offered on both streams for count cycles and counted where taken
  task automatic send_samples(input int count, output int taken);
    taken = 0;
    for (int n = 0; n < count; n++) begin
      s_ref_tdata = {16'(n * 97), 16'(n * 31)};
      s_obs_tdata = {16'(n * 53), 16'(n * 89)};
      s_ref_tvalid = 1'b1;
      s_obs_tvalid = 1'b1;
      @(posedge clk);
      if (s_ref_tready === 1'b1) begin
        taken++;
      end
      @(negedge clk);
    end
    s_ref_tvalid = 1'b0;
    s_obs_tvalid = 1'b0;
  endtask

  task automatic phase_result(input string name);
    $display("XCHECK phase %s: %0d clk cycles checked, %0d with an unknown control output or a bad response, %0d other errors",
             name, cycles, unknown, errors);
    if (unknown != 0 || errors != 0 || cycles == 0) begin
      $display("XCHECK FAIL %s", name);
      failures++;
    end
    cycles = 0;
    unknown = 0;
    errors = 0;
  endtask

  initial begin
    int taken;
    logic [31:0] status;

    // Power-up reset
    // Both pins fall before the first edge and each stays low across exactly two edges of its own
    // clock, the shortest reset that the interface allows. Checks start after the third lite_clk edge,
    // the first at which IRQ_STATUS is cleared, because irq is unknown until then.
    #100;
    if (!$isunknown(controls)) begin
      $display("XCHECK ERROR control outputs are known before any reset, so the start was not uninitialized");
      errors++;
    end
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    fork
      begin
        @(posedge clk);
        @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(posedge lite_clk);
        @(posedge lite_clk);
        @(negedge clk);
        lite_rst_n = 1'b1;
        @(posedge lite_clk);
        @(negedge clk);
      end
    join
    checking = 1'b1;
    core_cycles(400);
    phase_result("idle after power-up reset");

    // Register access and a capture with a few samples
    expect_read(12'h000, 32'h4F525851);
    lite_write(12'h004, 32'h00000501);
    expect_read(12'h004, 32'h00000501);
    lite_write(12'h014, 32'h0000001F);
    expect_read(12'h014, 32'h0000001F);
    lite_write(12'h008, 32'h00000001);
    core_cycles(8);
    send_samples(24, taken);
    if (taken == 0) begin
      $display("XCHECK ERROR the capture took no sample");
      errors++;
    end
    core_cycles(200);
    phase_result("traffic");

    // Core reset alone, with samples flowing
    s_ref_tvalid = 1'b1;
    s_obs_tvalid = 1'b1;
    core_cycles(5);
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_cycles(5);
    s_ref_tvalid = 1'b0;
    s_obs_tvalid = 1'b0;
    core_cycles(300);
    lite_read(12'h00C, status);
    if ($isunknown(status) || status[4] !== 1'b0) begin
      $display("XCHECK ERROR STATUS reads %h after the core reset", status);
      errors++;
    end
    expect_read(12'h004, 32'h00000501);
    lite_write(12'h008, 32'h00000001);
    core_cycles(8);
    send_samples(24, taken);
    if (taken == 0) begin
      $display("XCHECK ERROR the capture after the core reset took no sample");
      errors++;
    end
    core_cycles(300);
    phase_result("core reset in traffic");

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d phases", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
