// Filter output: sum of the lanes' partials, narrowed once to Q1.15

module orxeq_filter_sum #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                part_valid,
  input  logic [9:0]          part_index,
  input  logic [1:0]          part_kind,
  input  logic [31:0]         part_xd,
  input  logic                part_inside,
  input  logic [LANES*36-1:0] part_re,
  input  logic [LANES*36-1:0] part_im,

  output logic                fs_valid,
  output logic [9:0]          fs_index,
  output logic [1:0]          fs_kind,
  output logic [31:0]         fs_yf,
  output logic [31:0]         fs_xd,
  output logic                fs_inside
);

  localparam int SUM_BITS = 36 + $clog2(LANES);

  function automatic logic [15:0] narrow(logic [SUM_BITS-1:0] sum);
    logic                        round_up;
    logic signed [SUM_BITS-14:0] rounded;
    round_up = sum[13] && (sum[12:0] != 13'd0 || sum[14]);
    rounded = (SUM_BITS-13)'($signed(sum[SUM_BITS-1:14])) + (SUM_BITS-13)'(round_up);
    if (rounded > 32767) begin
      return 16'sd32767;
    end
    if (rounded < -32767) begin
      return -16'sd32767;
    end
    return rounded[15:0];
  endfunction

  // Lane sum

  logic signed [SUM_BITS-1:0] total_re;
  logic signed [SUM_BITS-1:0] total_im;

  always_comb begin
    total_re = '0;
    total_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_re = total_re + SUM_BITS'($signed(part_re[lane*36 +: 36]));
      total_im = total_im + SUM_BITS'($signed(part_im[lane*36 +: 36]));
    end
  end

  logic                sum_valid;
  logic [9:0]          sum_index;
  logic [1:0]          sum_kind;
  logic [31:0]         sum_xd;
  logic                sum_inside;
  logic [SUM_BITS-1:0] sum_re;
  logic [SUM_BITS-1:0] sum_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= part_valid;
    end
  end

  // The lanes' partials move in every MAC cycle. The gate is the only hold of the sum stage, so it keeps
  // them out of everything behind it.
  logic sum_clk;

  orxeq_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (part_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_index <= part_index;
    sum_kind <= part_kind;
    sum_xd <= part_xd;
    sum_inside <= part_inside;
    sum_re <= total_re;
    sum_im <= total_im;
  end

  // Round and saturate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_valid <= 1'b0;
    end else begin
      fs_valid <= sum_valid;
    end
  end

  logic fs_clk;

  orxeq_clock_gate u_fs_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (fs_clk)
  );

  always_ff @(posedge fs_clk) begin
    fs_index <= sum_index;
    fs_kind <= sum_kind;
    fs_xd <= sum_xd;
    fs_inside <= sum_inside;
    fs_yf <= {narrow(sum_im), narrow(sum_re)};
  end

endmodule
