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

  // The phase starts at -512 f so that it passes zero at sample 512 in every pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase     <= '0;
      increment <= '0;
    end else if (start) begin
      phase     <= 32'd0 - {freq[22:0], 9'd0};
      increment <= freq;
    end else if (advance) begin
      phase <= phase + increment;
    end
  end

  // quadrant mapping
  logic [1:0] quadrant;
  logic [7:0] step;
  logic       upper;
  logic [6:0] folded;

  assign quadrant = phase[31:30];
  assign step     = phase[29:22];
  assign upper    = step[7];
  assign folded   = upper ? ~step[6:0] : step[6:0];

  // The step is folded into 0..127, so one lookup only reads entries 0 to 127 and the other only
  // 128 to 255, and each table shrinks to half. T[k] and T[255-k] are then swapped back.
  logic [14:0] near;
  logic [14:0] far;

  orxeq_quarter_wave u_near (
      .index({1'b0, folded}),
      .value(near)
  );

  orxeq_quarter_wave u_far (
      .index({1'b1, ~folded}),
      .value(far)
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
