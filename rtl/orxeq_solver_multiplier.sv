// Signed radix-4 Booth multiplier for the solver. We leave the product in
// carry-save form (product = sum + carry modulo 2^P_BITS), so the caller can
// register it ahead of the carry-propagate add. Each Booth row has its sign bit
// inverted, and one constant row takes back the offset this adds.
module orxeq_solver_multiplier #(
    parameter int A_BITS = 24,
    parameter int B_BITS = 25,
    parameter int P_BITS = 49
) (
    input  logic signed [A_BITS-1:0] a,
    input  logic signed [B_BITS-1:0] b,
    output logic [P_BITS-1:0]        sum,
    output logic [P_BITS-1:0]        carry
);

    localparam int DIGITS = (B_BITS + 1) / 2;
    localparam int ROWS   = DIGITS + 2;

    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int l = 0; l < level; l++) begin
            if (count > 2) begin
                count = 2 * (count / 3) + count % 3;
            end
        end
        return count;
    endfunction

    function automatic int levels_needed();
        int level;
        level = 0;
        while (rows_at(level) > 2) begin
            level++;
        end
        return level;
    endfunction

    function automatic int offset_at(input int level);
        int total;
        total = 0;
        for (int l = 0; l < level; l++) begin
            total += rows_at(l);
        end
        return total;
    endfunction

    function automatic logic [P_BITS-1:0] sign_offset();
        logic [P_BITS-1:0] total;
        total = '0;
        for (int d = 0; d < DIGITS; d++) begin
            total = total - (P_BITS'(1) << (A_BITS + 2 * d));
        end
        return total;
    endfunction

    localparam int LEVELS = levels_needed();
    localparam int NODES  = offset_at(LEVELS) + 2;

    logic [P_BITS-1:0] node [NODES] /* verilator split_var */;

    // Booth rows
    logic [2*DIGITS:0] b_ext;
    logic [P_BITS-1:0] negate;

    assign b_ext = {{(2 * DIGITS - B_BITS){b[B_BITS-1]}}, b, 1'b0};

    for (genvar d = 0; d < DIGITS; d++) begin : g_digit
        logic [2:0]      bits;
        logic            one, two, neg;
        logic [A_BITS:0] magnitude, row;

        assign bits      = b_ext[2*d +: 3];
        assign one       = bits[1] ^ bits[0];
        assign two       = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        assign neg       = bits[2];
        assign magnitude = one ? {a[A_BITS-1], a} : (two ? {a, 1'b0} : '0);
        assign row       = (neg ? ~magnitude : magnitude) ^ {1'b1, {A_BITS{1'b0}}};
        assign node[d]   = P_BITS'(row) << (2 * d);
    end

    always_comb begin
        negate = '0;
        for (int d = 0; d < DIGITS; d++) begin
            negate[2 * d] = b_ext[2 * d + 2];
        end
    end

    assign node[DIGITS]     = negate;
    assign node[DIGITS + 1] = sign_offset();

    // Carry-save tree, three rows into two per level
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
        localparam int COUNT  = rows_at(l);
        localparam int BASE   = offset_at(l);
        localparam int NEXT   = offset_at(l + 1);
        localparam int GROUPS = COUNT / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            logic [P_BITS-1:0] x, y, z;

            assign x                  = node[BASE + 3 * g];
            assign y                  = node[BASE + 3 * g + 1];
            assign z                  = node[BASE + 3 * g + 2];
            assign node[NEXT + 2 * g]     = x ^ y ^ z;
            assign node[NEXT + 2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
            assign node[NEXT + 2 * GROUPS + r] = node[BASE + 3 * GROUPS + r];
        end
    end

    assign sum   = node[NODES - 2];
    assign carry = node[NODES - 1];

endmodule
