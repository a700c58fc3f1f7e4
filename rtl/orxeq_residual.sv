// Residual energy of the filter output against the aligned reference, one sum a pass

module orxeq_residual (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fs_valid,
  input  logic [9:0]  fs_index,
  input  logic [1:0]  fs_kind,
  input  logic [31:0] fs_yf,
  input  logic [31:0] fs_xd,
  input  logic        fs_inside,

  output logic        res_valid,
  output logic [1:0]  res_kind,
  output logic [47:0] res_energy
);

  // Error

  logic               error_valid;
  logic               error_first;
  logic               error_last;
  logic               error_inside;
  logic [1:0]         error_kind;
  logic signed [16:0] error_re;
  logic signed [16:0] error_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= fs_valid;
    end
  end

  logic error_clk;

  orxeq_clock_gate u_error_gate (
    .clk     (clk),
    .enable  (fs_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_first <= fs_index == 10'd0;
    error_last <= fs_index == 10'd1023;
    error_inside <= fs_inside;
    error_kind <= fs_kind;
    error_re <= 17'($signed(fs_xd[15:0])) - 17'($signed(fs_yf[15:0]));
    error_im <= 17'($signed(fs_xd[31:16])) - 17'($signed(fs_yf[31:16]));
  end

  // Squares, split at bit 8 of the multiplier

  logic               square_valid;
  logic               square_first;
  logic               square_last;
  logic               square_inside;
  logic [1:0]         square_kind;
  logic signed [24:0] square_re_low;
  logic signed [24:0] square_re_high;
  logic signed [24:0] square_im_low;
  logic signed [24:0] square_im_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= error_valid;
    end
  end

  logic square_clk;

  orxeq_clock_gate u_square_gate (
    .clk     (clk),
    .enable  (error_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_first <= error_first;
    square_last <= error_last;
    square_inside <= error_inside;
    square_kind <= error_kind;
    square_re_low <= error_re * $signed({1'b0, error_re[7:0]});
    square_re_high <= error_re * $signed(error_re[16:8]);
    square_im_low <= error_im * $signed({1'b0, error_im[7:0]});
    square_im_high <= error_im * $signed(error_im[16:8]);
  end

  // Sample energy

  logic        energy_valid;
  logic        energy_clear;
  logic        energy_last;
  logic [1:0]  energy_kind;
  logic [33:0] sample_energy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= square_valid;
    end
  end

  logic energy_clk;

  orxeq_clock_gate u_energy_gate (
    .clk     (clk),
    .enable  (square_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (energy_clk)
  );

  // A sample outside the valid window adds zero.
  always_ff @(posedge energy_clk) begin
    energy_clear <= square_first;
    energy_last <= square_last;
    energy_kind <= square_kind;
    if (square_inside) begin
      sample_energy <= 34'((34'(square_re_high) <<< 8) + 34'(square_re_low) + (34'(square_im_high) <<< 8) + 34'(square_im_low));
    end else begin
      sample_energy <= '0;
    end
  end

  // Pass sum

  logic [47:0] energy_base;
  logic        sum_clk;

  assign energy_base = energy_clear ? 48'd0 : res_energy;

  // The sum moves only on a valid sample, so it holds across gaps in an output pass and after the pass.
  orxeq_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (energy_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    res_energy <= energy_base + 48'(sample_energy);
    res_kind <= energy_kind;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= energy_valid && energy_last;
    end
  end

endmodule
