// Unit bench of orxeq_lite_regs
`timescale 1ns/1ps

module lite_regs_tb;

  logic lite_clk = 1'b0;
  always #0.941 lite_clk = ~lite_clk;

  int errors = 0;

  // Reset pin and synchronizer
  // The bench models the synchronizer as the interface describes it, so that every edge count below is taken from
  // the pin as in the register reset rules.
  logic lite_rst_pin = 1'b0;
  logic scan_mode = 1'b0;
  logic release_meta = 1'b0;
  logic release_stable = 1'b0;
  logic aligned_first = 1'b0;
  logic aligned_second = 1'b0;
  logic lite_rst_n;
  logic lite_rst_n_early;

  always @(posedge lite_clk or negedge lite_rst_pin) begin
    if (!lite_rst_pin) begin
      release_meta <= 1'b0;
      release_stable <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_stable <= release_meta;
    end
  end

  always @(posedge lite_clk) begin
    aligned_first <= release_stable;
    aligned_second <= aligned_first;
  end

  assign lite_rst_n = scan_mode ? lite_rst_pin : aligned_second;
  assign lite_rst_n_early = scan_mode ? lite_rst_pin : aligned_first;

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
  logic [1:0]   res_lag_moves = 2'd3;
  logic [14:0]  res_pivots = 15'h5A15;
  logic [3:0]   res_flags = 4'b0101;
  logic [31:0]  res_timestamp = 32'h0102_0304;
  logic [6:0]   res_frame = 7'h55;
  logic         core_in_reset = 1'b0;

  orxeq_lite_regs dut (
    .lite_clk           (lite_clk),
    .lite_rst_n         (lite_rst_n),
    .lite_rst_n_early   (lite_rst_n_early),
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
    .res_lag_moves      (res_lag_moves),
    .res_pivots         (res_pivots),
    .res_flags          (res_flags),
    .res_timestamp      (res_timestamp),
    .res_frame          (res_frame),
    .core_in_reset      (core_in_reset)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", what, $realtime);
    end
  endtask

  // Outputs change only at lite_clk edges
  // The bench moves its inputs 0.1 ns after an edge, so any output that followed an input through logic would change
  // away from the edge and be caught here.
  realtime last_edge = 0.0;

  always @(posedge lite_clk) begin
    last_edge = $realtime;
  end

  always @(awready, wready, bresp, bvalid, arready, rdata, rresp, rvalid, irq) begin
    if ($realtime > 0.0 && $realtime != last_edge) begin
      errors++;
      $display("FAIL slave output changed between edges at %0t", $realtime);
    end
  end

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge lite_clk);
    #0.1;
  endtask

  function automatic bit handshakes_low();
    return !awready && !wready && !bvalid && !arready && !rvalid;
  endfunction

  function automatic bit idle_after_reset();
    return awready && wready && arready && !bvalid && !rvalid && !irq;
  endfunction

  // Bus transfers, from an idle slave
  // A write offered right after an edge is taken at the next edge k, takes effect at k + 1 and gives its response,
  // which completes at k + 2. irq is recorded after k and after k + 1 for the interrupt checks.
  logic irq_at_accept;
  logic irq_at_effect;

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    check(awready && wready && !bvalid, $sformatf("write channel idle before write of %03h", address));
    awaddr = address;
    awvalid = 1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1;
    bready = 1;

    step();
    awvalid = 0;
    wvalid = 0;
    irq_at_accept = irq;
    check(!awready && !wready && !bvalid, "readies fall after the edge that takes the write");

    step();
    irq_at_effect = irq;
    check(bvalid && bresp == 2'b00, "bvalid OKAY right after the write takes effect");
    check(awready && wready, "readies rise right after the write takes effect");

    step();
    check(!bvalid, "bvalid falls after the response completes");
    bready = 0;
  endtask

  // A read offered right after an edge is taken at the next edge k, and its data are taken at k + 1
  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    check(arready && !rvalid, $sformatf("read channel idle before read of %03h", address));
    araddr = address;
    arvalid = 1;
    rready = 1;

    step();
    arvalid = 0;
    data = rdata;
    check(rvalid && rresp == 2'b00, "rvalid OKAY right after the edge that takes the address");
    check(!arready, "arready falls after the edge that takes the address");

    step();
    check(!rvalid && arready, "read completes, address ready again");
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

  // Release of the pin right after an edge
  // Nothing is ready for three edges, and every ready rises right after the fourth.
  task automatic release_reset(input string what);
    lite_rst_pin = 1;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      step();
      check(handshakes_low() && !irq && lite_in_reset,
            $sformatf("%s: handshakes low after edge %0d of the release", what, edge_number));
    end
    step();
    check(idle_after_reset() && !lite_in_reset, $sformatf("%s: readies right after edge 4 of the release", what));
  endtask

  logic [31:0] value;
  logic        toggle_before;

  initial begin
    for (int tap = 0; tap < 6; tap++) begin
      res_taps[32*tap +: 32] = 32'h1000_0000 * (tap + 1) + tap;
    end

    // Power-up reset, with a read offered before the release
    step(3);
    check(handshakes_low() && !irq, "handshakes and irq low in reset");
    check(lite_in_reset, "lite_in_reset in reset");
    araddr = 12'h000;
    arvalid = 1;
    rready = 1;
    release_reset("power-up");

    step();
    arvalid = 0;
    check(rvalid && rdata == 32'h4F52_5851 && !arready, "ID read taken at edge 5 of the release");
    step();
    check(!rvalid && arready, "first read completes at edge 6");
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
    expect_read(12'h048, 32'h0000_00E5, "RESULT with LAG_MOVES 3");
    expect_read(12'h04C, 32'h1234_5678, "RESIDUAL");
    expect_read(12'h050, 32'h0000_0001, "OUT_RESIDUAL");
    expect_read(12'h054, 32'h0102_0304, "TIMESTAMP");
    expect_read(12'h058, 32'h0000_0055, "FRAME");
    expect_read(12'h05C, 32'h0000_5A15, "PIVOTS");
    for (int tap = 0; tap < 6; tap++) begin
      expect_read(12'h060 + 12'(4 * tap), res_taps[32*tap +: 32], "TAP");
    end
    expect_read(12'h018, 32'h0, "unmapped 0x018");
    expect_read(12'h078, 32'h0, "unmapped 0x078");
    expect_read(12'h460, 32'h0, "alias of TAP0 reads 0");
    expect_read(12'h45C, 32'h0, "alias of PIVOTS reads 0");
    expect_read(12'h04B, 32'h0000_00E5, "RESULT with address bits [1:0] set");
    core_in_reset = 1;
    expect_read(12'h00C, 32'h0000_0019, "STATUS with core in reset");
    core_in_reset = 0;

    // Result fields with the opposite bits
    res_flags = 4'b1010;
    res_iterations = 2'd1;
    res_lag_moves = 2'd1;
    res_pivots = 15'h250A;
    expect_read(12'h048, 32'h0000_005A, "RESULT with LAG_MOVES 1");
    expect_read(12'h05C, 32'h0000_250A, "PIVOTS other bits");
    res_flags = 4'b0000;
    res_iterations = 2'd0;
    res_lag_moves = 2'd2;
    res_pivots = 15'h0000;
    expect_read(12'h048, 32'h0000_0080, "RESULT with LAG_MOVES 2 alone");
    expect_read(12'h05C, 32'h0, "PIVOTS clear");
    res_pivots = 15'h7F1F;
    expect_read(12'h05C, 32'h0000_7F1F, "PIVOTS all defined bits");
    res_flags = 4'b0101;
    res_iterations = 2'd2;
    res_lag_moves = 2'd3;
    res_pivots = 15'h5A15;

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
    write_word(12'h048, 32'h0);
    expect_read(12'h048, 32'h0000_00E5, "RESULT not writable");
    write_word(12'h05C, 32'h0);
    expect_read(12'h05C, 32'h0000_5A15, "PIVOTS not writable");

    // Data before address
    wdata = 32'h0000_001F;
    wstrb = 4'hF;
    wvalid = 1;
    bready = 1;
    step();
    wvalid = 0;
    check(!wready && awready, "data held, address free");
    step(2);
    check(!bvalid && !wready, "no response without address");
    awaddr = 12'h014;
    awvalid = 1;
    step();
    awvalid = 0;
    check(!bvalid && !awready, "response not before the address edge");
    step();
    check(bvalid && awready && wready, "response and readies after data then address");
    step();
    check(!bvalid, "response taken");
    bready = 0;
    expect_read(12'h014, 32'h0000_001F, "IRQ_ENABLE written data first");

    // Address before data
    awaddr = 12'h014;
    awvalid = 1;
    bready = 1;
    step();
    awvalid = 0;
    check(!awready && wready, "address held, data free");
    step(2);
    check(!bvalid && !awready, "no response without data");
    wdata = 32'h0000_0000;
    wvalid = 1;
    step();
    wvalid = 0;
    check(!bvalid && !wready, "response not before the data edge");
    step();
    check(bvalid && awready && wready, "response and readies after address then data");
    step();
    check(!bvalid, "response taken");
    bready = 0;
    expect_read(12'h014, 32'h0, "IRQ_ENABLE written address first");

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

    // Interrupt set, enable and W1C, each seen on irq right after its edge
    write_word(12'h014, 32'h0000_001F);
    events = 5'b00001;
    step();
    events = 5'b00000;
    check(irq, "irq right after the edge that sets DONE");
    expect_read(12'h010, 32'h0000_0001, "IRQ_STATUS DONE");
    write_word(12'h014, 32'h0000_0010);
    check(irq_at_accept && !irq_at_effect, "irq falls right after the edge at which the mask takes effect");
    check(!irq, "irq masked");
    write_word(12'h014, 32'h0000_001F);
    check(!irq_at_accept && irq_at_effect, "irq rises right after the edge at which the enable takes effect");
    check(irq, "irq unmasked");
    write_word(12'h010, 32'h0000_0001);
    check(irq_at_accept && !irq_at_effect, "irq falls right after the edge at which the W1C takes effect");
    check(!irq, "irq cleared by W1C");
    expect_read(12'h010, 32'h0, "IRQ_STATUS cleared");
    write_word(12'h014, 32'h0000_0004);
    events = 5'b00010;
    step();
    events = 5'b00000;
    check(!irq, "disabled event leaves irq low");
    expect_read(12'h010, 32'h0000_0002, "IRQ_STATUS SINGULAR while disabled");
    write_word(12'h014, 32'h0000_0006);
    check(!irq_at_accept && irq_at_effect, "irq rises right after an already set bit is enabled");
    write_word(12'h010, 32'h0000_0002);
    check(!irq, "irq low after W1C of SINGULAR");
    write_word(12'h014, 32'h0000_001F);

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
    check(irq, "irq stays high when the set wins");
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
    check(awready && wready, "next write can be taken while the response waits");
    awaddr = 12'h024;
    awvalid = 1;
    wdata = 32'h0000_0002;
    wvalid = 1;
    step(3);
    check(!awready && !wready && bvalid && cfg_freq_init == 32'h1, "second write held behind the response");
    bready = 1;
    step();
    awvalid = 0;
    wvalid = 0;
    check(!bvalid && cfg_freq_init == 32'h1, "first response completes, second write not yet in effect");
    step();
    check(cfg_freq_init == 32'h2 && bvalid, "second write in effect at the edge after the response");
    step();
    check(!bvalid, "second response taken");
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

    // Write and read at the same time, back to back with both response readies high
    bready = 1;
    rready = 1;
    awaddr = 12'h024;
    wdata = 32'h0000_00A1;
    awvalid = 1;
    wvalid = 1;
    araddr = 12'h024;
    arvalid = 1;
    step();
    check(!awready && !wready && !arready && rvalid && rdata == 32'h0000_0002, "write and read taken together");
    step();
    check(awready && wready && arready && bvalid && !rvalid, "write in effect, read done");
    wdata = 32'h0000_00A2;
    step();
    check(!awready && !wready && !arready && !bvalid && rvalid && rdata == 32'h0000_00A1,
          "second pair taken two edges after the first");
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    step();
    check(bvalid && !rvalid && cfg_freq_init == 32'h0000_00A2, "second write in effect");
    step();
    bready = 0;
    rready = 0;
    check(idle_after_reset(), "channels idle");

    // Lite reset in the middle of a write and a read
    write_word(12'h004, 32'h0000_0101);
    write_word(12'h020, 32'h0000_1234);
    events = 5'b00001;
    step();
    events = 5'b00000;
    check(irq, "irq before reset");
    awaddr = 12'h024;
    awvalid = 1;
    araddr = 12'h000;
    arvalid = 1;
    rready = 0;
    bready = 1;
    step();
    awvalid = 0;
    arvalid = 0;
    check(!awready && wready && rvalid && !arready, "address held and read data waiting");

    lite_rst_pin = 0;
    step();
    step();
    check(handshakes_low(), "handshakes 0 right after edge 2 of the fall");
    events = 5'b00110;
    awaddr = 12'h008;
    wdata = 32'h0000_0001;
    wstrb = 4'hF;
    awvalid = 1;
    wvalid = 1;
    rready = 1;
    step();
    events = 5'b00000;
    check(!irq, "irq 0 right after edge 3 of the fall");
    check(handshakes_low(), "COMMAND write not ready in reset");
    check(!cfg_sync_arm && !cfg_frame_match_en && cfg_frame_match == 7'h0 && cfg_delay_init == 26'h0
          && cfg_freq_init == 32'h0 && !cmd_capture, "registers restored");
    step();
    check(handshakes_low() && !irq && lite_in_reset, "handshakes and irq stay 0 in reset");
    awvalid = 0;
    wvalid = 0;
    release_reset("mid-traffic");
    check(!cmd_capture, "COMMAND offered in reset not taken");

    awaddr = 12'h004;
    wdata = 32'h0000_0003;
    awvalid = 1;
    wvalid = 1;
    bready = 1;
    araddr = 12'h010;
    arvalid = 1;
    rready = 1;
    step();
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    check(!awready && !wready && !arready && !bvalid, "write and read taken at edge 5 of the release");
    check(rvalid && rdata == 32'h0, "IRQ_STATUS clear, events in reset lost");
    step();
    check(bvalid && !rvalid && cfg_sync_arm && cfg_frame_match_en, "write in the first cycle after reset took effect");
    step();
    bready = 0;
    rready = 0;
    check(idle_after_reset(), "no response for the abandoned write");
    expect_read(12'h024, 32'h0, "FREQ_INIT untouched by the abandoned write");
    expect_read(12'h014, 32'h0, "IRQ_ENABLE after reset");
    expect_read(12'h010, 32'h0, "IRQ_STATUS after reset");

    // Write in effect at the edge that enters reset, with the shortest reset pin
    write_word(12'h014, 32'h0000_0001);
    events = 5'b00001;
    step();
    events = 5'b00000;
    check(irq, "irq before the short reset");
    awaddr = 12'h024;
    wdata = 32'h0BAD_CAFE;
    awvalid = 1;
    wvalid = 1;
    bready = 1;
    lite_rst_pin = 0;
    step();
    awvalid = 0;
    wvalid = 0;
    check(!awready && !wready, "write taken at edge 1 of the fall");
    step();
    lite_rst_pin = 1;
    check(cfg_freq_init == 32'h0BAD_CAFE && handshakes_low(), "write done at edge 2 of the fall without a response");
    step();
    check(cfg_freq_init == 32'h0 && !irq && handshakes_low(), "registers and irq cleared at edge 3");
    for (int edge_number = 4; edge_number <= 5; edge_number++) begin
      step();
      check(handshakes_low() && !irq, $sformatf("short reset: handshakes low after edge %0d of the fall", edge_number));
    end
    step();
    check(idle_after_reset(), "short reset: readies right after edge 6 of the fall");
    step();
    check(idle_after_reset(), "short reset: still no response");
    bready = 0;

    // Scan mode: the pin drives both synchronizer outputs
    scan_mode = 1;
    write_word(12'h014, 32'h0000_0001);
    events = 5'b00001;
    step();
    events = 5'b00000;
    araddr = 12'h000;
    arvalid = 1;
    rready = 0;
    step();
    arvalid = 0;
    check(irq && rvalid, "irq and read data before the scan-mode reset");
    lite_rst_pin = 0;
    step();
    check(handshakes_low() && !irq, "scan mode: outputs 0 right after the first edge with the pin low");
    step();
    check(handshakes_low() && !irq, "scan mode: outputs 0 in reset");
    lite_rst_pin = 1;
    step(4);
    scan_mode = 0;
    step();
    expect_read(12'h000, 32'h4F52_5851, "ID after the scan-mode reset");
    expect_read(12'h010, 32'h0, "IRQ_STATUS after the scan-mode reset");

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
