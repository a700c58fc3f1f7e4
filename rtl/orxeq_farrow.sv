// Cubic Lagrange Farrow interpolator for one part of the reference.
// The nodes are combined into the Farrow coefficients times six and evaluated in mu by Horner's
// rule. Each multiply by mu or mu/6 is a radix-4 Booth product whose digits are per-pass registers
// of the front end. Its rows and the following addend go through a carry-save tree into a register,
// and the final add comes in the next stage. The rounding increment of a Horner term is carried
// into the next product as one more row instead of being added at once.
module orxeq_farrow (
    input  logic               clk,
    input  logic [26:0]        mu_digits_first,
    input  logic [26:0]        mu_digits_second,
    input  logic [15:0]        mu_second,
    input  logic [26:0]        sixth_digits,
    input  logic [16:0]        sixth,
    input  logic signed [15:0] before2,
    input  logic signed [15:0] before1,
    input  logic signed [15:0] centre,
    input  logic signed [15:0] after1,
    output logic signed [15:0] aligned,
    output logic signed [15:0] derivative
);

  // Booth rows of a 20-bit operand and nine digits {negative, two, one}. Each row carries its
  // sign as {~s, ...}, and the last row holds the negative flags and the constant that takes back
  // the 2^20 of every row, so the rows add up to the product modulo 2^38. The constant has no
  // bits below 2^20, so the flags are ORed in.
  localparam logic [37:0] BOOTH_OFFSET = 38'(-(64'd87381 << 20));

  function automatic logic [9:0][37:0] booth_rows(input logic signed [19:0] operand,
                                                   input logic [26:0] digits);
    logic [9:0][37:0] rows;
    logic [20:0]      chosen;
    logic [20:0]      term;
    rows[9] = BOOTH_OFFSET;
    for (int digit = 0; digit < 9; digit++) begin
      chosen     = ({21{digits[digit]}} & {operand[19], operand})
                 | ({21{digits[9 + digit]}} & {operand, 1'b0});
      term       = chosen ^ {21{digits[18 + digit]}};
      rows[digit] = 38'({~term[20], term[19:0]}) << (2 * digit);
      rows[9]    = rows[9] | (38'(digits[18 + digit]) << (2 * digit));
    end
    return rows;
  endfunction

  // Carry-save tree of up to 13 rows, 3:2 compressors in five levels. Unused rows are zero.
  localparam int LEVELS = 5;
  localparam int HEIGHT [LEVELS + 1] = '{13, 9, 6, 4, 3, 2};

  function automatic logic [1:0][37:0] compress(input logic [12:0][37:0] rows);
    logic [12:0][37:0] level_in;
    logic [12:0][37:0] level_out;
    level_in = rows;
    for (int level = 0; level < LEVELS; level++) begin
      level_out = '0;
      for (int group = 0; group < 4; group++) begin
        if (group < HEIGHT[level] / 3) begin
          level_out[2 * group] = level_in[3 * group] ^ level_in[3 * group + 1] ^ level_in[3 * group + 2];
          level_out[2 * group + 1] = {(level_in[3 * group][36:0] & level_in[3 * group + 1][36:0])
                                    | (level_in[3 * group][36:0] & level_in[3 * group + 2][36:0])
                                    | (level_in[3 * group + 1][36:0] & level_in[3 * group + 2][36:0]), 1'b0};
        end
      end
      for (int row = 0; row < 13; row++) begin
        if (row >= 3 * (HEIGHT[level] / 3) && row < HEIGHT[level]) begin
          level_out[row - HEIGHT[level] / 3] = level_in[row];
        end
      end
      level_in = level_out;
    end
    return level_in[1:0];
  endfunction

  // Negated digits give the product by -mu.
  function automatic logic [26:0] negate_digits(input logic [26:0] digits);
    return {(digits[8:0] | digits[17:9]) & ~digits[26:18], digits[17:0]};
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end else if (value < -18'sd32767) begin
      return -16'sd32767;
    end else begin
      return value[15:0];
    end
  endfunction

  // coefficients
  logic signed [18:0] cubic;
  logic signed [19:0] square;
  logic signed [19:0] linear_2;
  logic signed [15:0] centre_2;

  // Each sum is one tree of node multiples, a subtracted multiple being its complement plus one.
  logic [37:0] wide_before2;
  logic [37:0] wide_before1;
  logic [37:0] wide_centre;
  logic [37:0] wide_after1;

  assign wide_before2 = 38'(before2);
  assign wide_before1 = 38'(before1);
  assign wide_centre  = 38'(centre);
  assign wide_after1  = 38'(after1);

  function automatic logic [37:0] tree_sum(input logic [12:0][37:0] rows);
    logic [1:0][37:0] pair;
    pair = compress(rows);
    return pair[0] + pair[1];
  endfunction

  always_ff @(posedge clk) begin
    cubic    <= 19'(tree_sum({38'd0, 38'd0, 38'd0, 38'd0, 38'd0, 38'd0,
                              wide_before2, wide_centre, wide_centre << 1,
                              ~wide_before1, ~(wide_before1 << 1), ~wide_after1, 38'd3}));
    square   <= 20'(tree_sum({38'd0, 38'd0, 38'd0, 38'd0, 38'd0, 38'd0,
                              wide_before1, wide_before1 << 1, wide_after1, wide_after1 << 1,
                              ~(wide_centre << 1), ~(wide_centre << 2), 38'd2}));
    linear_2 <= 20'(tree_sum({38'd0, 38'd0, 38'd0, 38'd0, 38'd0, 38'd0,
                              wide_before1 << 1, wide_before1 << 2, ~wide_before2, ~wide_centre,
                              ~(wide_centre << 1), ~(wide_after1 << 1), 38'd4}));
    centre_2 <= centre;
  end

  // inner = square + rhe(mu cubic), slope_part = linear + rhe(-mu square)
  logic [1:0][37:0] inner_pair;
  logic [1:0][37:0] slope_pair;
  logic             square_odd;
  logic signed [19:0] linear_3;
  logic signed [15:0] centre_3;

  always_ff @(posedge clk) begin
    inner_pair <= compress({38'(signed'({square, 16'd0})), 38'd0, 38'd0,
                            booth_rows(20'(cubic), mu_digits_first)});
    slope_pair <= compress({38'(signed'({linear_2, 16'd0})), 38'd0, 38'd0,
                            booth_rows(square, negate_digits(mu_digits_first))});
    square_odd <= square[0];
    linear_3   <= linear_2;
    centre_3   <= centre_2;
  end

  logic [35:0] inner_sum;
  logic [35:0] slope_sum;

  assign inner_sum = 36'(inner_pair[0] + inner_pair[1]);
  assign slope_sum = 36'(slope_pair[0] + slope_pair[1]);

  logic signed [19:0] inner_base;
  logic               inner_up;
  logic signed [19:0] slope_base;
  logic               slope_up;
  logic signed [19:0] linear_4;
  logic signed [15:0] centre_4;

  always_ff @(posedge clk) begin
    inner_base <= inner_sum[35:16];
    inner_up   <= inner_sum[15] & ((|inner_sum[14:0]) | (inner_sum[16] ^ square_odd));
    slope_base <= slope_sum[35:16];
    slope_up   <= slope_sum[15] & ((|slope_sum[14:0]) | (slope_sum[16] ^ linear_3[0]));
    linear_4   <= linear_3;
    centre_4   <= centre_3;
  end

  // outer = linear + rhe(mu inner), with mu inner = mu inner_base + mu inner_up.
  // The derivative needs slope = slope_part + 3 rhe(mu inner) = (slope_part - 3 linear) + 3 outer.
  logic [1:0][37:0]   outer_pair;
  logic               linear_odd;
  logic signed [20:0] slope_rest;
  logic signed [15:0] centre_5;

  always_ff @(posedge clk) begin
    outer_pair <= compress({38'(signed'({linear_4, 16'd0})) | 38'(inner_up ? mu_second : 16'd0),
                            38'd0, 38'd0, booth_rows(inner_base, mu_digits_second)});
    linear_odd <= linear_4[0];
    slope_rest <= 21'(slope_base) + 21'(slope_up) - 21'sd3 * 21'(linear_4);
    centre_5   <= centre_4;
  end

  logic [35:0] outer_sum;

  assign outer_sum = 36'(outer_pair[0] + outer_pair[1]);

  logic signed [19:0] outer_base;
  logic               outer_up;
  logic signed [20:0] slope_rest_6;
  logic signed [15:0] centre_6;

  always_ff @(posedge clk) begin
    outer_base   <= outer_sum[35:16];
    outer_up     <= outer_sum[15] & ((|outer_sum[14:0]) | (outer_sum[16] ^ linear_odd));
    slope_rest_6 <= slope_rest;
    centre_6     <= centre_5;
  end

  // x_d = centre + rhe(mu/6 outer, 19), kept as a quotient and a rounding increment.
  // 174763 slope = 174763 slope_rest + (2^19 + 1) outer, rounded half up at 2^20. The rows hold
  // their signs as {~s, ...} and the constant takes back the offsets. Its low 20 bits are zero,
  // which leaves room for the two bits of outer_up.
  localparam logic [37:0] SLOPE_OFFSET = 38'(-(64'd174763 << 20) - (64'd524289 << 19) + (64'd1 << 19));

  logic [20:0] rest_row;
  logic [19:0] outer_row;

  assign rest_row  = {~slope_rest_6[20], slope_rest_6[19:0]};
  assign outer_row = {~outer_base[19], outer_base[18:0]};

  logic [1:0][37:0] aligned_pair;
  logic [1:0][37:0] slope_full_pair;
  logic             centre_odd;

  always_ff @(posedge clk) begin
    aligned_pair    <= compress({38'(signed'({centre_6, 19'd0})) | 38'(outer_up ? sixth : 17'd0),
                                 38'd0, 38'd0, booth_rows(outer_base, sixth_digits)});
    slope_full_pair <= compress({SLOPE_OFFSET | 38'({outer_up, 18'd0, outer_up}),
                                 38'(outer_row) << 19,
                                 38'(outer_row),
                                 38'(rest_row) << 17,
                                 38'(rest_row) << 15,
                                 38'(rest_row) << 13,
                                 38'(rest_row) << 11,
                                 38'(rest_row) << 9,
                                 38'(rest_row) << 7,
                                 38'(rest_row) << 5,
                                 38'(rest_row) << 3,
                                 38'(rest_row) << 1,
                                 38'(rest_row)});
    centre_odd      <= centre_6[0];
  end

  logic [35:0] aligned_sum;
  logic [37:0] slope_sum_full;

  assign aligned_sum    = 36'(aligned_pair[0] + aligned_pair[1]);
  assign slope_sum_full = slope_full_pair[0] + slope_full_pair[1];

  logic signed [16:0] aligned_quotient;
  logic               aligned_up;
  logic signed [17:0] slope_quotient;
  logic               slope_tie;

  always_ff @(posedge clk) begin
    aligned_quotient <= aligned_sum[35:19];
    aligned_up       <= aligned_sum[18] & ((|aligned_sum[17:0]) | (aligned_sum[19] ^ centre_odd));
    slope_quotient   <= slope_sum_full[37:20];
    slope_tie        <= slope_sum_full[19:0] == 20'd0;
  end

  // round and saturate
  always_ff @(posedge clk) begin
    aligned    <= saturate(18'(aligned_quotient) + 18'(aligned_up));
    derivative <= saturate({slope_quotient[17:1], slope_quotient[0] & ~slope_tie});
  end

endmodule
