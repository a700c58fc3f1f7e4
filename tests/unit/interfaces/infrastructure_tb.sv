// Unit bench of the SRAM models, clock gate and reset synchronizer
`timescale 1ns/1ps

module infrastructure_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Capture bank
  logic         bank_enable = 1'b0;
  logic         bank_write = 1'b0;
  logic [7:0]   bank_address = '0;
  logic [127:0] bank_write_data = '0;
  logic [127:0] bank_read_data;

  orxeq_sram_capture u_bank (
    .clk          (clk),
    .enable       (bank_enable),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data)
  );

  // System memory
  logic        system_enable = 1'b0;
  logic        system_write = 1'b0;
  logic [6:0]  system_address = '0;
  logic [63:0] system_write_data = '0;
  logic [63:0] system_read_data;

  orxeq_sram_system u_system (
    .clk          (clk),
    .enable       (system_enable),
    .write_enable (system_write),
    .address      (system_address),
    .write_data   (system_write_data),
    .read_data    (system_read_data)
  );

  // Correlation memory
  logic        corr_read = 1'b0;
  logic [5:0]  corr_read_address = '0;
  logic [63:0] corr_read_data;
  logic        corr_write = 1'b0;
  logic [5:0]  corr_write_address = '0;
  logic [63:0] corr_write_data = '0;

  orxeq_sram_corr u_corr (
    .clk           (clk),
    .read_enable   (corr_read),
    .read_address  (corr_read_address),
    .read_data     (corr_read_data),
    .write_enable  (corr_write),
    .write_address (corr_write_address),
    .write_data    (corr_write_data)
  );

  // Clock gate with a counter behind it
  logic       gate_enable = 1'b0;
  logic       gate_scan = 1'b0;
  logic       domain_rst_n = 1'b1;
  logic       gclk;
  logic [7:0] gated_count;
  logic [7:0] gated_count_reset;

  orxeq_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (gate_scan),
    .rst_n   (domain_rst_n),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!domain_rst_n) begin
      gated_count <= 8'd0;
    end else begin
      gated_count <= gated_count + 8'd1;
    end
  end

  // A gated register must sample the value from before the edge
  logic [7:0] source_count = 8'd0;
  logic [7:0] sampled_count;

  always_ff @(posedge clk) begin
    source_count <= source_count + 8'd1;
  end

  always_ff @(posedge gclk) begin
    sampled_count <= source_count;
  end

  // Reset synchronizer
  logic pin_rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic rst_n_sync;

  orxeq_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (pin_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_sync)
  );

  int low_edges;
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      low_edges <= low_edges + 1;
    end
  end

  // Inputs change 100 ps after the rising edge
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  initial begin
    step(2);

    // Plain write over an old word, read hold
    bank_enable = 1;
    bank_write = 1;
    bank_address = 8'd5;
    bank_write_data = 128'h00F0;
    step();
    bank_write_data = 128'h1234;
    step();
    bank_write = 0;
    step();
    check(bank_read_data == 128'h1234, "bank plain write");
    bank_address = 8'd6;
    bank_write = 1;
    bank_write_data = 128'hABCD;
    step();
    check(bank_read_data == 128'h1234, "bank read held over a write");
    bank_enable = 0;
    bank_write = 0;
    step(3);
    check(bank_read_data == 128'h1234, "bank read held while idle");
    bank_enable = 1;
    step();
    bank_enable = 0;
    check(bank_read_data == 128'hABCD, "bank second word");

    // System memory
    system_enable = 1;
    system_write = 1;
    system_address = 7'd100;
    system_write_data = 64'hFFFF_0000_FFFF_0000;
    step();
    system_write_data = 64'h0000_1111_0000_2222;
    step();
    system_write = 0;
    step();
    system_enable = 0;
    check(system_read_data == 64'h0000_1111_0000_2222, "system plain write");

    // Correlation memory: same-edge read and write of one address returns the old word
    corr_write = 1;
    corr_write_address = 6'd9;
    corr_write_data = 64'h1;
    step();
    corr_write_data = 64'h2;
    corr_read = 1;
    corr_read_address = 6'd9;
    step();
    check(corr_read_data == 64'h1, "corr read during write gives old word");
    corr_write = 0;
    step();
    corr_read = 0;
    check(corr_read_data == 64'h2, "corr plain write");
    step(2);
    check(corr_read_data == 64'h2, "corr read held");

    // Clock gate: reset opens the gate
    domain_rst_n = 0;
    step(2);
    check(gated_count == 0, "gated register reset with enable low");
    domain_rst_n = 1;
    step(4);
    check(gated_count == 0, "gate closed");
    gate_enable = 1;
    step(3);
    check(gated_count == 3, "gate open three edges");
    check(sampled_count == source_count - 8'd1, "no race from clk to gclk");
    gate_enable = 0;
    gate_scan = 1;
    step(2);
    check(gated_count == 5, "scan_en opens the gate");
    gate_scan = 0;
    step(2);
    check(gated_count == 5, "gate closed again");

    // Enable change in the high phase must not glitch gclk
    @(posedge clk);
    #0.2;
    gate_enable = 1;
    #0.1;
    check(gclk == 1'b0, "no pulse from enable in the high phase");
    #0.1;
    gate_enable = 0;
    step(2);
    check(gated_count == 5, "high phase enable ignored");

    // Reset synchronizer: assertion after two edges, release after four
    low_edges = 0;
    #0.3;
    pin_rst_n = 0;
    #0.05;
    check(rst_n_sync == 1, "assertion not passed straight through");
    @(posedge clk);
    #0.1;
    check(rst_n_sync == 1, "one edge after assertion");
    @(posedge clk);
    #0.1;
    check(rst_n_sync == 0, "two edges after assertion");
    step(3);
    #0.3;
    pin_rst_n = 1;
    repeat (3) begin
      @(posedge clk);
      #0.1;
      check(rst_n_sync == 0, "release held");
    end
    @(posedge clk);
    #0.1;
    check(rst_n_sync == 1, "released on the fourth edge");
    check(low_edges == 7, "edges with reset low");

    // A pulse between two edges still gives two edges of reset
    low_edges = 0;
    #0.3;
    pin_rst_n = 0;
    #0.2;
    pin_rst_n = 1;
    step(6);
    check(low_edges == 2, "short pulse gives two edges");
    check(rst_n_sync == 1, "short pulse released");

    // Scan mode takes the pin
    scan_mode = 1;
    pin_rst_n = 0;
    #0.05;
    check(rst_n_sync == 0, "scan mode passes the pin low");
    pin_rst_n = 1;
    #0.05;
    check(rst_n_sync == 1, "scan mode passes the pin high");
    scan_mode = 0;

    step(2);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
