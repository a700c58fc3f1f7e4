// Output stream of aligned pairs.
// Filter results of the output pass enter a 16-pair FIFO and leave on the AXI4-Stream master, with tuser on sample 0
// and tlast on sample 1023. The front end holds at most 16 samples in flight and gets a credit back through out_pop
// for every pair taken by the sink, so the FIFO never overflows and m_out_tready never stalls the datapath.
// A core reset empties the FIFO and drops m_out_tvalid in the cycle in which the logic enters reset.

module orxeq_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_early,
  input  logic        scan_en,

  input  logic        fs_valid,
  input  logic [9:0]  fs_index,
  input  logic [1:0]  fs_kind,
  input  logic [31:0] fs_yf,
  input  logic [31:0] fs_xd,

  output logic [63:0] m_out_tdata,
  output logic        m_out_tvalid,
  input  logic        m_out_tready,
  output logic        m_out_tuser,
  output logic        m_out_tlast,

  output logic        out_pop
);

  localparam logic [1:0] KIND_OUTPUT = 2'd2;

  logic [65:0] entries [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fill;
  logic        not_empty;
  logic        push;
  logic        pop;
  logic [4:0]  fill_next;

  assign push = fs_valid & (fs_kind == KIND_OUTPUT) & (fill != 5'd16);
  assign pop = m_out_tvalid & m_out_tready;

  always_comb begin
    fill_next = fill;
    if (push && !pop) begin
      fill_next = fill + 5'd1;
    end else if (pop && !push) begin
      fill_next = fill - 5'd1;
    end
  end

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fill <= 5'd0;
      not_empty <= 1'b0;
      out_pop <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill <= fill_next;
      not_empty <= (fill_next != 5'd0) & rst_n_early;
      out_pop <= pop;
    end
  end

  // Pair storage, one clock gate per entry in place of 66 hold multiplexers
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_clk;
    logic [65:0] stored;

    orxeq_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_pointer == 4'(entry)),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {fs_index == 10'd1023, fs_index == 10'd0, fs_yf, fs_xd};
    end

    assign entries[entry] = stored;
  end

  // Stream. tvalid leaves a register, which the early reset clears together with the FIFO, so no
  // path runs from the reset pin to a port in scan mode. The flags are masked with tvalid because the
  // storage itself has no reset.
  assign m_out_tvalid = not_empty;
  assign m_out_tdata = entries[read_pointer][63:0];
  assign m_out_tuser = entries[read_pointer][64] & m_out_tvalid;
  assign m_out_tlast = entries[read_pointer][65] & m_out_tvalid;

endmodule
