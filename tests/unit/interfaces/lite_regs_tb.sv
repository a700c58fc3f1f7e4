// Unit bench of orxeq_lite_regs
`timescale 1ns/1ps

module lite_regs_tb;

  logic lite_clk = 1'b0;
  always #0.941 lite_clk = ~lite_clk;

  logic         lite_rst_n = 1'b0;
  logic [11:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [11:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;
  logic         irq;
  logic         cmd_capture;
  logic         cfg_sync_arm;
  logic         cfg_frame_match_en;
  logic [6:0]   cfg_frame_match;
  logic [25:0]  cfg_delay_init;
  logic [31:0]  cfg_freq_init;
  logic         lite_in_reset;
  logic [4:0]   events = '0;
  logic         st_busy = 1'b1;
  logic         st_capturing = 1'b0;
  logic [1:0]   st_pairs_full = 2'b10;
  logic [25:0]  res_delay = 26'h2FF_8000;
  logic [31:0]  res_freq = 32'hDEAD_BEEF;
  logic [191:0] res_taps;
  logic [47:0]  res_residual = 48'h1234_5678_9ABC;
  logic [47:0]  res_out_residual = 48'h0000_0001_FFFF;
  logic [1:0]   res_iterations = 2'd2;
  logic [3:0]   res_flags = 4'b0101;
  logic [31:0]  res_timestamp = 32'h0102_0304;
  logic [6:0]   res_frame = 7'h55;
  logic         core_in_reset = 1'b0;

  orxeq_lite_regs dut (
    .lite_clk           (lite_clk),
    .lite_rst_n         (lite_rst_n),
    .s_lite_awaddr      (awaddr),
    .s_lite_awvalid     (awvalid),
    .s_lite_awready     (awready),
    .s_lite_wdata       (wdata),
    .s_lite_wstrb       (wstrb),
    .s_lite_wvalid      (wvalid),
    .s_lite_wready      (wready),
    .s_lite_bresp       (bresp),
    .s_lite_bvalid      (bvalid),
    .s_lite_bready      (bready),
    .s_lite_araddr      (araddr),
    .s_lite_arvalid     (arvalid),
    .s_lite_arready     (arready),
    .s_lite_rdata       (rdata),
    .s_lite_rresp       (rresp),
    .s_lite_rvalid      (rvalid),
    .s_lite_rready      (rready),
    .irq                (irq),
    .cmd_capture        (cmd_capture),
    .cfg_sync_arm       (cfg_sync_arm),
    .cfg_frame_match_en (cfg_frame_match_en),
    .cfg_frame_match    (cfg_frame_match),
    .cfg_delay_init     (cfg_delay_init),
    .cfg_freq_init      (cfg_freq_init),
    .lite_in_reset      (lite_in_reset),
    .ev_done            (events[0]),
    .ev_singular        (events[1]),
    .ev_not_converged   (events[2]),
    .ev_diverged        (events[3]),
    .ev_overrun         (events[4]),
    .st_busy            (st_busy),
    .st_capturing       (st_capturing),
    .st_pairs_full      (st_pairs_full),
    .res_delay          (res_delay),
    .res_freq           (res_freq),
    .res_taps           (res_taps),
    .res_residual       (res_residual),
    .res_out_residual   (res_out_residual),
    .res_iterations     (res_iterations),
    .res_flags          (res_flags),
    .res_timestamp      (res_timestamp),
    .res_frame          (res_frame),
    .core_in_reset      (core_in_reset)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge lite_clk);
    #0.1;
  endtask

  // Bus transfers
  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    awaddr = address;
    awvalid = 1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1;
    bready = 1;
    do begin
      @(posedge lite_clk);
      if (awready) begin
        #0.1;
        awvalid = 0;
      end else begin
        #0.1;
      end
      if (!wvalid || wready) begin
        wvalid = 0;
      end
    end while (awvalid || wvalid);
    while (!bvalid) begin
      step();
    end
    check(bresp == 2'b00, "bresp OKAY");
    step();
    bready = 0;
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    araddr = address;
    arvalid = 1;
    rready = 1;
    do begin
      @(posedge lite_clk);
    end while (!arready);
    #0.1;
    arvalid = 0;
    while (!rvalid) begin
      step();
    end
    data = rdata;
    check(rresp == 2'b00, "rresp OKAY");
    step();
    rready = 0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_word(address, data);
    if (data !== expected) begin
      errors++;
      $display("FAIL %s: read %08h from %03h, expected %08h", what, data, address, expected);
    end
  endtask

  logic [31:0] value;
  logic        toggle_before;

  initial begin
    for (int tap = 0; tap < 6; tap++) begin
      res_taps[32*tap +: 32] = 32'h1000_0000 * (tap + 1) + tap;
    end

    // Reset: handshakes low
    step(3);
    check(!awready && !wready && !arready && !bvalid && !rvalid, "handshakes low in reset");
    check(lite_in_reset, "lite_in_reset in reset");

    // First cycle after reset: a read is accepted at once
    lite_rst_n = 1;
    araddr = 12'h000;
    arvalid = 1;
    rready = 1;
    #0.01;
    check(arready && awready && wready && !lite_in_reset, "ready in the first cycle after reset");
    step();
    arvalid = 0;
    check(rvalid && rdata == 32'h4F52_5851, "ID read in the first cycle after reset");
    step();
    rready = 0;

    // Reset values
    expect_read(12'h004, 32'h0, "CTRL reset");
    expect_read(12'h014, 32'h0, "IRQ_ENABLE reset");
    expect_read(12'h020, 32'h0, "DELAY_INIT reset");
    expect_read(12'h024, 32'h0, "FREQ_INIT reset");
    expect_read(12'h010, 32'h0, "IRQ_STATUS reset");
    check(!cmd_capture && !irq, "toggle and irq reset");

    // Read-only and unmapped words
    expect_read(12'h00C, 32'h0000_0009, "STATUS");
    expect_read(12'h040, 32'hFEFF_8000, "DELAY sign extended");
    expect_read(12'h044, 32'hDEAD_BEEF, "FREQ");
    expect_read(12'h048, 32'h0000_0025, "RESULT");
    expect_read(12'h04C, 32'h1234_5678, "RESIDUAL");
    expect_read(12'h050, 32'h0000_0001, "OUT_RESIDUAL");
    expect_read(12'h054, 32'h0102_0304, "TIMESTAMP");
    expect_read(12'h058, 32'h0000_0055, "FRAME");
    for (int tap = 0; tap < 6; tap++) begin
      expect_read(12'h060 + 12'(4 * tap), res_taps[32*tap +: 32], "TAP");
    end
    expect_read(12'h018, 32'h0, "unmapped 0x018");
    expect_read(12'h460, 32'h0, "alias of TAP0 reads 0");
    core_in_reset = 1;
    expect_read(12'h00C, 32'h0000_0019, "STATUS with core in reset");
    core_in_reset = 0;

    // Writes with strobes
    write_word(12'h004, 32'hFFFF_FFFF);
    check(cfg_sync_arm && cfg_frame_match_en && cfg_frame_match == 7'h7F, "CTRL all ones");
    expect_read(12'h004, 32'h0000_7F03, "CTRL read back");
    write_word(12'h004, 32'h0000_2A00, 4'b0010);
    expect_read(12'h004, 32'h0000_2A03, "CTRL byte 1 only");
    write_word(12'h020, 32'h0280_0001);
    check(cfg_delay_init == 26'h280_0001, "DELAY_INIT port");
    expect_read(12'h020, 32'hFE80_0001, "DELAY_INIT sign extended");
    write_word(12'h020, 32'h0000_7700, 4'b0010);
    expect_read(12'h020, 32'hFE80_7701, "DELAY_INIT byte 1");
    write_word(12'h024, 32'h1122_3344);
    write_word(12'h024, 32'hAA00_00BB, 4'b1001);
    check(cfg_freq_init == 32'hAA22_33BB, "FREQ_INIT strobes");
    write_word(12'h000, 32'h0);
    expect_read(12'h000, 32'h4F52_5851, "ID not writable");
    write_word(12'h040, 32'h0);
    expect_read(12'h040, 32'hFEFF_8000, "DELAY not writable");

    // Data before address
    wdata = 32'h0000_001F;
    wstrb = 4'hF;
    wvalid = 1;
    bready = 1;
    step();
    wvalid = 0;
    check(!wready && awready, "data held, address free");
    step(2);
    check(!bvalid, "no response without address");
    awaddr = 12'h014;
    awvalid = 1;
    step();
    awvalid = 0;
    check(!bvalid, "response not before the address edge");
    step();
    check(bvalid, "response after data then address");
    step();
    bready = 0;
    expect_read(12'h014, 32'h0000_001F, "IRQ_ENABLE written data first");

    // Command toggle, reads 0
    toggle_before = cmd_capture;
    write_word(12'h008, 32'h1);
    check(cmd_capture == !toggle_before, "toggle flips");
    write_word(12'h008, 32'h0);
    check(cmd_capture == !toggle_before, "write of 0 keeps toggle");
    write_word(12'h008, 32'h1, 4'b1110);
    check(cmd_capture == !toggle_before, "strobe 0 low keeps toggle");
    write_word(12'h008, 32'h1);
    check(cmd_capture == toggle_before, "toggle flips back");
    expect_read(12'h008, 32'h0, "COMMAND reads 0");

    // Interrupt set, enable and W1C
    events = 5'b00001;
    step();
    events = 5'b00000;
    check(irq, "irq from DONE");
    expect_read(12'h010, 32'h0000_0001, "IRQ_STATUS DONE");
    write_word(12'h014, 32'h0000_0010);
    check(!irq, "irq masked");
    write_word(12'h014, 32'h0000_001F);
    check(irq, "irq unmasked");
    write_word(12'h010, 32'h0000_0001);
    check(!irq, "irq cleared by W1C");
    expect_read(12'h010, 32'h0, "IRQ_STATUS cleared");

    // Hardware set wins over a clear in the same edge
    events = 5'b10000;
    step();
    events = 5'b00000;
    awaddr = 12'h010;
    awvalid = 1;
    wdata = 32'h0000_0011;
    wstrb = 4'hF;
    wvalid = 1;
    bready = 0;
    step();
    awvalid = 0;
    wvalid = 0;
    events = 5'b10001;
    step();
    events = 5'b00000;
    check(bvalid, "W1C response");
    bready = 1;
    step();
    bready = 0;
    expect_read(12'h010, 32'h0000_0011, "set wins over W1C");
    write_word(12'h010, 32'h0000_0001);
    expect_read(12'h010, 32'h0000_0010, "W1C of one bit");
    write_word(12'h010, 32'h0000_0010, 4'b1110);
    expect_read(12'h010, 32'h0000_0010, "W1C with strobe 0 low");
    write_word(12'h010, 32'h0000_0010);
    check(!irq, "irq low after W1C");

    // Read in the edge that completes a write returns the old word
    write_word(12'h024, 32'h0000_0000);
    awaddr = 12'h024;
    awvalid = 1;
    wdata = 32'h5555_AAAA;
    wvalid = 1;
    bready = 0;
    step();
    awvalid = 0;
    wvalid = 0;
    araddr = 12'h024;
    arvalid = 1;
    rready = 1;
    step();
    arvalid = 0;
    check(bvalid, "write completed on the read edge");
    check(rvalid && rdata == 32'h0000_0000, "same-edge read returns the old word");
    bready = 1;
    step();
    bready = 0;
    rready = 0;
    expect_read(12'h024, 32'h5555_AAAA, "later read returns the new word");

    // Response backpressure holds the next write
    bready = 0;
    awaddr = 12'h024;
    awvalid = 1;
    wdata = 32'h0000_0001;
    wvalid = 1;
    step(2);
    awvalid = 0;
    wvalid = 0;
    check(bvalid, "first response waiting");
    awaddr = 12'h024;
    awvalid = 1;
    wdata = 32'h0000_0002;
    wvalid = 1;
    step(3);
    check(!awready && bvalid && cfg_freq_init == 32'h1, "second write held behind the response");
    bready = 1;
    step();
    awvalid = 0;
    wvalid = 0;
    step();
    check(cfg_freq_init == 32'h2, "second write after the response");
    step();
    bready = 0;

    // Read backpressure holds rvalid and rdata
    araddr = 12'h000;
    arvalid = 1;
    rready = 0;
    step();
    arvalid = 0;
    step(3);
    check(rvalid && rdata == 32'h4F52_5851 && !arready, "read held");
    rready = 1;
    step();
    rready = 0;
    check(!rvalid && arready, "read released");

    // Lite reset in the middle of a write and a read
    write_word(12'h004, 32'h0000_0101);
    events = 5'b00001;
    step();
    events = 5'b00000;
    check(irq, "irq before reset");
    awaddr = 12'h024;
    awvalid = 1;
    wdata = 32'hFFFF_FFFF;
    araddr = 12'h000;
    arvalid = 1;
    step();
    lite_rst_n = 0;
    #0.01;
    check(!awready && !wready && !arready && !bvalid && !rvalid, "handshakes drop with reset");
    step(2);
    check(!irq && !cfg_sync_arm && cfg_freq_init == 32'h0 && cfg_frame_match == 7'h0, "registers restored");
    awvalid = 0;
    arvalid = 0;
    wvalid = 1;
    wdata = 32'h0000_0003;
    awaddr = 12'h004;
    awvalid = 1;
    lite_rst_n = 1;
    bready = 1;
    step();
    awvalid = 0;
    wvalid = 0;
    step();
    check(bvalid, "write in the first cycle after reset");
    step();
    bready = 0;
    check(cfg_sync_arm && cfg_frame_match_en, "write after reset took effect");
    expect_read(12'h010, 32'h0, "IRQ_STATUS after reset");

    step(2);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
