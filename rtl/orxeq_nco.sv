// NCO for the derotation: phase accumulator and quarter-wave lookup, magnitudes and signs registered
module orxeq_nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        advance,
    input  logic [31:0] freq,
    output logic [14:0] sine_magnitude,
    output logic        sine_negative,
    output logic [14:0] cosine_magnitude,
    output logic        cosine_negative
);

  logic [31:0] phase;
  logic [31:0] increment;

  // The phase starts at 2^21 - 512 f, so it passes half a table step at sample 512 in every pass and its top
  // ten bits are theta rounded to the nearest step. A small frequency then rotates by exactly zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase     <= '0;
      increment <= '0;
    end else if (start) begin
      phase     <= 32'h0020_0000 - {freq[22:0], 9'd0};
      increment <= freq;
    end else if (advance) begin
      phase <= phase + increment;
    end
  end

  // quadrant mapping
  logic [1:0] quadrant;
  logic [7:0] step;
  logic       upper;
  logic [7:0] folded;

  assign quadrant = phase[31:30];
  assign step     = phase[29:22];
  assign upper    = step[7] && step[6:0] != 7'd0;
  assign folded   = upper ? 8'd0 - step : step;

  // The step is folded into 0..128 (k or 256 - k). One lookup reads T at the folded step and the other at
  // 256 minus it, so each sees only one half of the table, and T[k] and T[256-k] are then swapped back.
  logic [14:0] near;
  logic [14:0] far;

  orxeq_quarter_wave u_near (
      .high  (1'b0),
      .offset(folded),
      .value (near)
  );

  orxeq_quarter_wave u_far (
      .high  (1'b1),
      .offset(folded),
      .value (far)
  );

  logic swap;

  assign swap = quadrant[0] ^ upper;

  always_ff @(posedge clk) begin
    sine_magnitude   <= swap ? far : near;
    cosine_magnitude <= swap ? near : far;
    sine_negative    <= quadrant[1];
    cosine_negative  <= quadrant[1] ^ quadrant[0];
  end

endmodule
