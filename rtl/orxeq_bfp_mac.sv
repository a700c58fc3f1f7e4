// Complex 24x24 multiply-add for the solver. The operands are taken straight
// from the operand select and registered after the three pre-adds of a
// three-multiplier complex product. The Booth products are registered in
// carry-save form, the next stage forms both complex sums, then the product is
// shifted left and added into the 61-bit carry-save accumulator, which the
// last stage resolves, six stages in all. A product marked zero is cleared at
// the shifter, so the flag stays off the operand path.
module orxeq_bfp_mac #(
    parameter int ACC_BITS = 61
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       in_valid,
    input  logic                       in_first,
    input  logic                       in_zero,
    input  logic                       in_subtract,
    input  logic                       in_conj_a,
    input  logic                       in_conj_b,
    input  logic [5:0]                 in_shift,
    input  logic signed [23:0]         in_a_re,
    input  logic signed [23:0]         in_a_im,
    input  logic signed [23:0]         in_b_re,
    input  logic signed [23:0]         in_b_im,
    output logic                       acc_valid,
    output logic signed [ACC_BITS-1:0] acc_re,
    output logic signed [ACC_BITS-1:0] acc_im
);

    // Pre-adds, with conj(a) and conj(b) folded into the signs
    // Under conj(b) the middle pre-add is formed as b_re + b_im and its product
    // is subtracted later, because -b_im - b_re reaches 2^24 and would not fit.
    logic signed [24:0] sum_a, diff_b, sum_b;

    assign sum_a  = in_conj_a ? 25'(in_a_re) - 25'(in_a_im) : 25'(in_a_re) + 25'(in_a_im);
    assign diff_b = in_conj_b ? 25'(in_b_re) + 25'(in_b_im) : 25'(in_b_im) - 25'(in_b_re);
    assign sum_b  = in_conj_b ? 25'(in_b_re) - 25'(in_b_im) : 25'(in_b_re) + 25'(in_b_im);

    logic               x_valid, x_first, x_zero, x_subtract, x_conj_a, x_conj_b;
    logic [5:0]         x_shift;
    logic signed [23:0] x_a_re, x_a_im, x_b_re;
    logic signed [24:0] x_sum_a, x_diff_b, x_sum_b;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            x_valid <= 1'b0;
        end else begin
            x_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        x_first    <= in_first;
        x_zero     <= in_zero;
        x_subtract <= in_subtract;
        x_conj_a   <= in_conj_a;
        x_conj_b   <= in_conj_b;
        x_shift    <= in_shift;
        x_a_re     <= in_a_re;
        x_a_im     <= in_a_im;
        x_b_re     <= in_b_re;
        x_sum_a    <= sum_a;
        x_diff_b   <= diff_b;
        x_sum_b    <= sum_b;
    end

    // Products in carry-save form
    // k1 = b_re (a_re + a_im), k2 = a_re (b_im - b_re), k3 = a_im (b_re + b_im)
    logic [48:0] k1_sum, k1_carry, k2_sum, k2_carry, k3_sum, k3_carry;

    orxeq_solver_multiplier u_k1 (
        .a     (x_b_re),
        .b     (x_sum_a),
        .sum   (k1_sum),
        .carry (k1_carry)
    );

    orxeq_solver_multiplier u_k2 (
        .a     (x_a_re),
        .b     (x_diff_b),
        .sum   (k2_sum),
        .carry (k2_carry)
    );

    orxeq_solver_multiplier u_k3 (
        .a     (x_a_im),
        .b     (x_sum_b),
        .sum   (k3_sum),
        .carry (k3_carry)
    );

    logic [48:0] s1_k1_sum, s1_k1_carry, s1_k2_sum, s1_k2_carry, s1_k3_sum, s1_k3_carry;
    logic        s1_valid, s1_first, s1_zero, s1_subtract, s1_conj_a, s1_conj_b;
    logic [5:0]  s1_shift;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= x_valid;
        end
    end

    always_ff @(posedge clk) begin
        s1_k1_sum   <= k1_sum;
        s1_k1_carry <= k1_carry;
        s1_k2_sum   <= k2_sum;
        s1_k2_carry <= k2_carry;
        s1_k3_sum   <= k3_sum;
        s1_k3_carry <= k3_carry;
        s1_first    <= x_first;
        s1_zero     <= x_zero;
        s1_subtract <= x_subtract;
        s1_conj_a   <= x_conj_a;
        s1_conj_b   <= x_conj_b;
        s1_shift    <= x_shift;
    end

    // Complex sums, re = k1 - k3 and im = k1 + k2 (signs swap under conj)
    // All sums are taken modulo 2^49, which is exact because both parts of a
    // product of two 24-bit complex values fit in 49 bits. A subtracted pair is
    // inverted, and its two +1 go into the free low bits of the carry rows.
    function automatic logic [48:0] combine(input logic [48:0] sum_1, input logic [48:0] carry_1,
                                            input logic [48:0] sum_2, input logic [48:0] carry_2,
                                            input logic minus);
        logic [48:0] other_sum, other_carry, row_x, row_y, row_u, row_v;
        other_sum   = minus ? ~sum_2 : sum_2;
        other_carry = minus ? ~carry_2 : carry_2;
        row_x       = sum_1 ^ carry_1 ^ other_sum;
        row_y       = {(sum_1[47:0] & carry_1[47:0]) | (sum_1[47:0] & other_sum[47:0])
                      | (carry_1[47:0] & other_sum[47:0]), minus};
        row_u       = row_x ^ row_y ^ other_carry;
        row_v       = {(row_x[47:0] & row_y[47:0]) | (row_x[47:0] & other_carry[47:0])
                      | (row_y[47:0] & other_carry[47:0]), minus};
        return row_u + row_v;
    endfunction

    logic signed [48:0] s2_re, s2_im;
    logic               s2_valid, s2_first, s2_zero, s2_subtract;
    logic [5:0]         s2_shift;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        s2_re       <= combine(s1_k1_sum, s1_k1_carry, s1_k3_sum, s1_k3_carry, !s1_conj_a);
        s2_im       <= combine(s1_k1_sum, s1_k1_carry, s1_k2_sum, s1_k2_carry, s1_conj_b);
        s2_first    <= s1_first;
        s2_zero     <= s1_zero;
        s2_subtract <= s1_subtract;
        s2_shift    <= s1_shift;
    end

    // Product shift
    logic signed [ACC_BITS-1:0] s3_re, s3_im;
    logic                       s3_valid, s3_first, s3_subtract;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge clk) begin
        s3_re       <= s2_zero ? '0 : ACC_BITS'(s2_re) <<< s2_shift;
        s3_im       <= s2_zero ? '0 : ACC_BITS'(s2_im) <<< s2_shift;
        s3_first    <= s2_first;
        s3_subtract <= s2_subtract;
    end

    // Accumulate in carry-save form
    // A subtracted product is inverted, and its +1 goes into the free low bit
    // of the carry row. The next stage resolves the sum.
    logic [ACC_BITS-1:0] base_sum, base_carry, addend, next_sum, next_carry;
    logic [ACC_BITS-1:0] acc_sum, acc_carry;
    logic                sum_valid;

    assign base_sum   = s3_first ? '0 : acc_sum;
    assign base_carry = s3_first ? '0 : acc_carry;
    assign addend     = s3_subtract ? ~s3_re : s3_re;
    assign next_sum   = base_sum ^ base_carry ^ addend;
    assign next_carry = {(base_sum[ACC_BITS-2:0] & base_carry[ACC_BITS-2:0])
                        | (base_sum[ACC_BITS-2:0] & addend[ACC_BITS-2:0])
                        | (base_carry[ACC_BITS-2:0] & addend[ACC_BITS-2:0]), s3_subtract};

    logic [ACC_BITS-1:0] base_sum_im, base_carry_im, addend_im, next_sum_im, next_carry_im;
    logic [ACC_BITS-1:0] acc_sum_im, acc_carry_im;

    assign base_sum_im   = s3_first ? '0 : acc_sum_im;
    assign base_carry_im = s3_first ? '0 : acc_carry_im;
    assign addend_im     = s3_subtract ? ~s3_im : s3_im;
    assign next_sum_im   = base_sum_im ^ base_carry_im ^ addend_im;
    assign next_carry_im = {(base_sum_im[ACC_BITS-2:0] & base_carry_im[ACC_BITS-2:0])
                           | (base_sum_im[ACC_BITS-2:0] & addend_im[ACC_BITS-2:0])
                           | (base_carry_im[ACC_BITS-2:0] & addend_im[ACC_BITS-2:0]), s3_subtract};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            acc_valid <= 1'b0;
        end else begin
            sum_valid <= s3_valid;
            acc_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s3_valid) begin
            acc_sum      <= next_sum;
            acc_carry    <= next_carry;
            acc_sum_im   <= next_sum_im;
            acc_carry_im <= next_carry_im;
        end
    end

    // Resolve
    always_ff @(posedge clk) begin
        acc_re <= acc_sum + acc_carry;
        acc_im <= acc_sum_im + acc_carry_im;
    end

endmodule
