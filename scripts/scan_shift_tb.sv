// Scan shift through the eight chains of the orxeq gate netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_EDGES = 65536;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  // Both resets stay high, so scan_mode leaves every domain out of reset.
  orxeq dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (1'b1),
    .lite_rst_n     (1'b1),
    .s_ref_tdata    (32'd0),
    .s_ref_tvalid   (1'b0),
    .s_ref_tready   (),
    .s_obs_tdata    (32'd0),
    .s_obs_tvalid   (1'b0),
    .s_obs_tready   (),
    .s_lite_awaddr  (12'd0),
    .s_lite_awvalid (1'b0),
    .s_lite_awready (),
    .s_lite_wdata   (32'd0),
    .s_lite_wstrb   (4'd0),
    .s_lite_wvalid  (1'b0),
    .s_lite_wready  (),
    .s_lite_bresp   (),
    .s_lite_bvalid  (),
    .s_lite_bready  (1'b0),
    .s_lite_araddr  (12'd0),
    .s_lite_arvalid (1'b0),
    .s_lite_arready (),
    .s_lite_rdata   (),
    .s_lite_rresp   (),
    .s_lite_rvalid  (),
    .s_lite_rready  (1'b0),
    .m_out_tdata    (),
    .m_out_tvalid   (),
    .m_out_tready   (1'b0),
    .m_out_tuser    (),
    .m_out_tlast    (),
    .irq            (),
    .sync_s_i       (40'd0),
    .sync_n_o       (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  int parity [CHAINS];
  int edges;
  int longest;
  logic sent [CHAINS][MAX_EDGES];
  int checked [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  int failures;
  int value;
  logic [31:0] state [CHAINS];

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("SCAN FAIL no length for chain %0d", c);
        $finish;
      end
      length[c] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", c), value)) begin
        $display("SCAN FAIL no parity for chain %0d", c);
        $finish;
      end
      parity[c] = value;
      if (length[c] > longest) begin
        longest = length[c];
      end
      checked[c] = 0;
      errors[c] = 0;
      unknown[c] = 0;
      first_error[c] = -1;
      state[c] = 32'h9e3779b9 ^ (32'h01000193 * (c + 1));
    end

    // Every chain takes at least one pattern longer than itself
    edges = 2 * longest + 64;
    if (edges > MAX_EDGES) begin
      $display("SCAN FAIL chains too long for the bench (%0d flops)", longest);
      $finish;
    end

    for (int n = 1; n <= edges; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        sent[c][n] = state[c][0];
        scan_in[c] = state[c][0];
      end
      #5;
      clk = 1'b1;
      lite_clk = 1'b1;
      #5;
      clk = 1'b0;
      lite_clk = 1'b0;

      // After edge n the tail holds the bit driven before edge n - length + 1
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c]) begin
          checked[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
          end
          if (scan_out[c] !== (sent[c][n - length[c] + 1] ^ parity[c][0])) begin
            errors[c]++;
            if (first_error[c] < 0) begin
              first_error[c] = n;
            end
          end
        end
      end
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d length %0d parity %0d edges %0d checked %0d errors %0d unknown %0d first_error %0d",
               c, length[c], parity[c], edges, checked[c], errors[c], unknown[c], first_error[c]);
      if (errors[c] != 0 || checked[c] <= length[c]) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
