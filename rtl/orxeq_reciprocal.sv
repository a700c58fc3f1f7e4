// Reciprocal for the solver. The input is normalized to 23 bits, a 32-entry
// table gives a seed good to about 6 bits and two Newton steps bring it to
// about 22 bits. Each step makes two passes through one 24x24 multiplier, and
// every pass is followed by its own rounding stages. The result is q with
// 1/value = q * 2^(-21 - count), and a zero input gives q = 0.
module orxeq_reciprocal (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [31:0] value,
    output logic        done,
    output logic [22:0] quotient,
    output logic [5:0]  count
);

    typedef enum logic [3:0] {
        IDLE,
        NORMALIZE,
        SEED,
        ERROR_MULTIPLY,
        ERROR_HOLD,
        ERROR_ROUND,
        ERROR_LIMIT,
        STEP_MULTIPLY,
        STEP_HOLD,
        STEP_ROUND,
        STEP_UPDATE
    } state_t;

    state_t state;

    // Leading one and normalization
    // Above 23 bits the dropped bits round half to even. A carry out of bit 22 leaves 2^23, which is
    // taken as 2^22 with the length one higher.
    logic [31:0] held;
    logic [5:0]  length;
    logic [22:0] normal_in;
    logic [5:0]  length_in;
    logic [31:0] kept;
    logic [31:0] dropped;
    logic [31:0] half;
    logic        round_up;
    logic [23:0] rounded_in;

    always_comb begin
        length = 6'd0;
        for (int b = 0; b < 32; b++) begin
            if (held[b]) begin
                length = 6'(b + 1);
            end
        end
    end

    assign kept = held >> (length - 6'd23);
    assign dropped = held & ~(32'hFFFF_FFFF << (length - 6'd23));
    assign half = 32'd1 << (length - 6'd24);
    assign round_up = dropped > half || (dropped == half && kept[0]);
    assign rounded_in = {1'b0, kept[22:0]} + {23'd0, round_up};

    always_comb begin
        length_in = length;
        if (length <= 6'd23) begin
            normal_in = 23'(held << (6'd23 - length));
        end else if (rounded_in[23]) begin
            normal_in = 23'h40_0000;
            length_in = length + 6'd1;
        end else begin
            normal_in = rounded_in[22:0];
        end
    end

    // Seed table, rhe(32768 / (65 + 2k))
    logic [8:0]  seed;
    logic [22:0] normal;

    always_comb begin
        case (normal[21:17])
            5'd0:  seed = 9'd504;
            5'd1:  seed = 9'd489;
            5'd2:  seed = 9'd475;
            5'd3:  seed = 9'd462;
            5'd4:  seed = 9'd449;
            5'd5:  seed = 9'd437;
            5'd6:  seed = 9'd426;
            5'd7:  seed = 9'd415;
            5'd8:  seed = 9'd405;
            5'd9:  seed = 9'd395;
            5'd10: seed = 9'd386;
            5'd11: seed = 9'd377;
            5'd12: seed = 9'd368;
            5'd13: seed = 9'd360;
            5'd14: seed = 9'd352;
            5'd15: seed = 9'd345;
            5'd16: seed = 9'd338;
            5'd17: seed = 9'd331;
            5'd18: seed = 9'd324;
            5'd19: seed = 9'd318;
            5'd20: seed = 9'd312;
            5'd21: seed = 9'd306;
            5'd22: seed = 9'd301;
            5'd23: seed = 9'd295;
            5'd24: seed = 9'd290;
            5'd25: seed = 9'd285;
            5'd26: seed = 9'd280;
            5'd27: seed = 9'd275;
            5'd28: seed = 9'd271;
            5'd29: seed = 9'd266;
            5'd30: seed = 9'd262;
            default: seed = 9'd258;
        endcase
    end

    // Multiplier, product registered in carry-save form
    logic signed [23:0] mul_a, mul_b;
    logic [47:0]        part_sum, part_carry, held_sum, held_carry;
    logic signed [47:0] product;

    orxeq_solver_multiplier #(
        .A_BITS (24),
        .B_BITS (24),
        .P_BITS (48)
    ) u_multiplier (
        .a     (mul_a),
        .b     (mul_b),
        .sum   (part_sum),
        .carry (part_carry)
    );

    always_ff @(posedge clk) begin
        held_sum   <= part_sum;
        held_carry <= part_carry;
        product    <= held_sum + held_carry;
    end

    // Newton step: error = rhe(2^44 - n q, 20), then q += rhe(q error, 24)
    // rhe(2^44 - p, 20) equals 2^24 - rhe(p, 20), because 2^24 is even.
    logic signed [23:0] estimate;
    logic signed [23:0] updated;
    logic signed [23:0] error;
    logic signed [28:0] rounded;
    logic signed [29:0] error_wide;
    logic               second;

    assign error_wide = 30'sd16777216 - 30'(rounded);
    assign updated    = estimate + 24'(rounded);

    always_comb begin
        if (error_wide > 30'sd8388607) begin
            error = 24'sh7FFFFF;
        end else if (error_wide < -30'sd8388608) begin
            error = 24'sh800000;
        end else begin
            error = 24'(error_wide);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state    <= IDLE;
            done     <= 1'b0;
            second   <= 1'b0;
            quotient <= 23'd0;
            count    <= 6'd0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        held   <= value;
                        second <= 1'b0;
                        state  <= NORMALIZE;
                    end
                end

                NORMALIZE: begin
                    count  <= length_in;
                    normal <= normal_in;
                    if (length == 6'd0) begin
                        quotient <= 23'd0;
                        done     <= 1'b1;
                        state    <= IDLE;
                    end else begin
                        state <= SEED;
                    end
                end

                SEED: begin
                    estimate <= 24'(seed) <<< 13;
                    mul_a    <= 24'(normal);
                    mul_b    <= 24'(seed) <<< 13;
                    state    <= ERROR_MULTIPLY;
                end

                ERROR_MULTIPLY: state <= ERROR_HOLD;

                ERROR_HOLD: state <= ERROR_ROUND;

                ERROR_ROUND: begin
                    rounded <= 29'((product + 48'sd524287 + 48'($signed({1'b0, product[20]}))) >>> 20);
                    state   <= ERROR_LIMIT;
                end

                ERROR_LIMIT: begin
                    mul_a <= estimate;
                    mul_b <= error;
                    state <= STEP_MULTIPLY;
                end

                STEP_MULTIPLY: state <= STEP_HOLD;

                STEP_HOLD: state <= STEP_ROUND;

                STEP_ROUND: begin
                    rounded <= 29'((product + 48'sd8388607 + 48'($signed({1'b0, product[24]}))) >>> 24);
                    state   <= STEP_UPDATE;
                end

                STEP_UPDATE: begin
                    estimate <= updated;
                    if (second) begin
                        quotient <= 23'(updated);
                        done     <= 1'b1;
                        state    <= IDLE;
                    end else begin
                        second <= 1'b1;
                        mul_a  <= 24'(normal);
                        mul_b  <= updated;
                        state  <= ERROR_MULTIPLY;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
