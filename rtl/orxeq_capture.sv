// Sample capture into one bank of a pair.
// A start from the sequencer opens the AXI4-Stream input for exactly 1,024 samples. Every four accepted samples are
// packed into one 128-bit word and written to the bank of the chosen pair, sample 4a+i in bits [32i+31:32i] of word a.
// The done pulse comes with the write of the last word, and tready stays low outside a capture and during reset.
// Each sample slot and the write word have their own clock gate, open while the next accepted sample goes to them.

module orxeq_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_early,
  input  logic         scan_en,

  input  logic [31:0]  s_tdata,
  input  logic         s_tvalid,
  output logic         s_tready,

  input  logic         start,
  input  logic         start_pair,
  output logic         capturing,
  output logic         done,

  output logic         write_a,
  output logic         write_b,
  output logic [7:0]   write_address,
  output logic [127:0] write_data
);

  logic        filling;
  logic        pair;
  logic [9:0]  count;
  logic [95:0] packed_samples;
  logic        accept;
  logic        word_full;
  logic        last_sample;

  logic        filling_next;
  logic [9:0]  count_next;
  logic [3:0]  slot_open;

  // Handshake
  assign accept = s_tvalid & s_tready;
  assign word_full = count[1:0] == 2'd3;
  assign last_sample = count == 10'd1023;

  assign capturing = filling;

  // Capture state
  always_comb begin
    filling_next = filling;
    if (!rst_n) begin
      filling_next = 1'b0;
    end else if (!filling) begin
      filling_next = start;
    end else if (accept && last_sample) begin
      filling_next = 1'b0;
    end
  end

  // tready leaves a register so that the port keeps its budget. The early reset drops it in the same cycle as
  // the synchronous reset reaches the capture state.
  always_ff @(posedge clk) begin
    s_tready <= filling_next & rst_n_early;
  end

  always_ff @(posedge clk) begin
    filling <= filling_next;
  end

  always_comb begin
    count_next = count;
    if (!rst_n) begin
      count_next = 10'd0;
    end else if (!filling) begin
      if (start) begin
        count_next = 10'd0;
      end
    end else if (accept) begin
      count_next = count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    count <= count_next;
    if (!rst_n) begin
      pair <= 1'b0;
    end else if (!filling && start) begin
      pair <= start_pair;
    end
  end

  // Slot of the next accepted sample, one-hot
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_open[slot] <= filling_next && count_next[1:0] == 2'(slot);
    end
  end

  // Packing of the first three samples of a word
  // A slot loads the stream in every cycle in which it is open, and the last of these loads is the accepted sample,
  // because the count moves on with it.
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic        slot_clk;
    logic [31:0] sample;

    orxeq_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_open[slot]),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      sample <= s_tdata;
    end

    assign packed_samples[32*slot +: 32] = sample;
  end

  // Bank write and done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
      done <= 1'b0;
    end else begin
      write_a <= accept & word_full & !pair;
      write_b <= accept & word_full & pair;
      done <= accept & last_sample;
    end
  end

  // Write word, loaded in the same way while the fourth slot is open
  logic write_clk;

  orxeq_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (slot_open[3]),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= count[9:2];
    write_data <= {s_tdata, packed_samples};
  end

endmodule
