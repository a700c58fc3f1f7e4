// Solver for the tap, delay and frequency increments. It reads the 44 system
// entries from u_system, factors A = L D L^H column by column, forms
// b' = b - A u_prev twice (once for its block exponent, once to keep it), and
// runs forward substitution, diagonal scaling and back substitution. Every step
// is an op through one complex multiply-add, and L, D, P = L D and the solution
// are kept in u_system. The last ops form the new taps, delay and frequency.
module orxeq_solver (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         solve_start,
    output logic         solve_done,
    input  logic [191:0] cur_taps,
    output logic [191:0] new_taps,
    output logic [25:0]  tau_step,
    output logic [31:0]  freq_step,
    output logic         step_small,
    output logic [7:0]   pivot_fail,
    output logic         singular,
    output logic         sys_en,
    output logic         sys_wen,
    output logic [6:0]   sys_addr,
    output logic [63:0]  sys_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    // Bits [63:53] of a u_system word are zero by format
    input  logic [63:0]  sys_rdata
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam logic [6:0] L_BASE = 7'd64;
    localparam logic [6:0] D_BASE = 7'd92;
    localparam logic [6:0] P_BASE = 7'd100;
    localparam logic [6:0] X_BASE = 7'd100;
    localparam logic [6:0] B_BASE = 7'd36;
    localparam logic signed [23:0] INV_TWO_PI = 24'sd1335089;
    localparam int ACC_BITS = 61;

    function automatic logic [6:0] upper(input logic [2:0] row, input logic [2:0] col);
        int r;
        int c;
        r     = int'(row);
        c     = int'(col);
        upper = 7'(8 * r - (r * (r - 1)) / 2 + (c - r));
    endfunction

    function automatic logic [6:0] off(input logic [2:0] row, input logic [2:0] col);
        int r;
        int c;
        r   = int'(row);
        c   = int'(col);
        off = 7'(7 * r - (r * (r - 1)) / 2 + (c - r - 1));
    endfunction

    typedef enum logic [3:0] {
        PH_IDLE,
        PH_DIAG,
        PH_COL_V,
        PH_COL_D,
        PH_COL_P,
        PH_COL_L,
        PH_RHS,
        PH_FWD,
        PH_SCALE,
        PH_BACK,
        PH_STORE,
        PH_POWER,
        PH_SCALED,
        PH_WORD,
        PH_FINISH
    } phase_t;

    typedef enum logic [2:0] {
        K_NONE,
        K_DIAG,
        K_VLOAD,
        K_INIT_SRAM,
        K_INIT_BUF,
        K_MUL
    } kind_t;

    typedef enum logic [2:0] {
        A_SRAM,
        A_BUF,
        A_H1,
        A_NUM,
        A_SCALED
    } a_sel_t;

    typedef enum logic [2:0] {
        B_BUF,
        B_TAP,
        B_Q,
        B_H1,
        B_ROT,
        B_K,
        B_QPOW,
        B_SCALE
    } b_sel_t;

    typedef enum logic [3:0] {
        D_NONE,
        D_MAG,
        D_BUF,
        D_SRAM,
        D_BUF_SRAM,
        D_PIVOT,
        D_RECIP,
        D_NUM,
        D_SCALED,
        D_WORD
    } dest_t;

    typedef struct packed {
        logic       valid;
        kind_t      kind;
        a_sel_t     a_sel;
        b_sel_t     b_sel;
        logic [2:0] a_idx;
        logic [2:0] b_idx;
        logic       conj_a;
        logic       conj_b;
        logic       subtract;
        logic       first;
        logic       shift_from_sram;
        logic [6:0] init_base;
        logic [5:0] prod_shift;
    } op_t;

    typedef struct packed {
        logic       valid;
        logic       last;
        logic       pivot_ref;
        dest_t      dest;
        logic [6:0] addr;
        logic [2:0] idx;
        logic [5:0] narrow;
    } tag_t;

    // Sequencing state
    phase_t     phase;
    logic [2:0] col;
    logic [2:0] row;
    logic [3:0] step;
    logic       pass;
    logic       drain;

    // Working storage
    logic signed [23:0] buf_re [8];
    logic signed [23:0] buf_im [8];
    logic [7:0]         buf_valid;
    logic [22:0]        recip_q [8];
    logic [5:0]         recip_c [8];
    logic [7:0]         recip_valid;
    logic [22:0]        power_q;
    logic [5:0]         power_c;
    logic               power_valid;
    logic [5:0]         diag_length;
    logic [ACC_BITS-1:0] spread;
    logic signed [ACC_BITS-1:0] pivot_limit;
    logic signed [23:0] numerator;
    logic signed [23:0] scaled;

    // Pipeline registers
    op_t  i_op, m_op, r_op;
    tag_t i_tag, m_tag, r_tag, x_tag, t0_tag, t1_tag, t2_tag, t2_tag_sum, t3_tag, n1_tag;

    // The last stage needs only the address and destination of a tag
    /* verilator lint_off UNUSEDSIGNAL */
    tag_t w_tag;
    /* verilator lint_on UNUSEDSIGNAL */

    logic signed [ACC_BITS-1:0] acc_re, acc_im;
    logic               acc_valid;
    logic               busy;
    logic               issue;
    logic               w_sram;
    logic               w_write_buf;
    logic [2:0]         w_idx_next;

    assign busy   = m_op.valid | r_op.valid | x_tag.valid | t0_tag.valid | t1_tag.valid | t2_tag.valid | t2_tag_sum.valid | t3_tag.valid
                  | n1_tag.valid | w_tag.valid;
    assign w_sram = w_tag.valid & w_tag.last & (w_tag.dest == D_SRAM || w_tag.dest == D_BUF_SRAM
                  || w_tag.dest == D_PIVOT);

    // Shift derivations
    // r_shift and a_shift are registered copies. Both sources settle while the
    // pipeline drains ahead of the phase that uses them.
    logic [5:0] r_shift;
    logic [5:0] a_shift;
    logic [5:0] spread_length;

    always_comb begin
        spread_length = 6'd0;
        for (int b = 0; b < ACC_BITS; b++) begin
            if (spread[b]) begin
                spread_length = 6'(b + 1);
            end
        end
    end

    always_ff @(posedge clk) begin
        r_shift <= (spread_length > 6'd22) ? spread_length - 6'd22 : 6'd0;
        a_shift <= 6'd44 - diag_length;
    end

    logic signed [7:0] scale_shift;
    logic [5:0]        scale_right;
    logic [5:0]        scale_left;

    assign scale_shift = 8'(diag_length) - 8'(r_shift) - 8'sd9 + 8'(recip_c[row]);
    assign scale_right = (scale_shift > 0) ? 6'(scale_shift) : 6'd0;
    // Any nonzero product here is at least 2^21, so a left shift beyond 3 saturates
    // exactly as a shift of 3 does. The cap keeps the shifted product inside 64 bits.
    assign scale_left  = (scale_shift >= 0) ? 6'd0 : ((scale_shift < -8'sd3) ? 6'd3 : 6'(-scale_shift));

    // Op of the current step
    logic [2:0] term;

    always_comb begin
        i_op       = '0;
        i_tag      = '0;
        term       = 3'(step - 4'd1);
        case (phase)
            PH_DIAG: begin
                i_op.valid = 1'b1;
                i_op.kind  = K_DIAG;
            end

            PH_COL_V: begin
                i_op.valid = (step[2:0] < col) && !step[3];
                i_op.kind  = K_VLOAD;
                i_op.a_idx = step[2:0];
            end

            PH_COL_D, PH_COL_P: begin
                i_op.valid = 1'b1;
                if (step == 4'd0) begin
                    i_op.kind      = K_INIT_SRAM;
                    i_op.init_base = 7'(a_shift);
                    i_op.b_sel     = B_SCALE;
                    i_op.conj_a    = (phase == PH_COL_P);
                end else begin
                    i_op.kind       = K_MUL;
                    i_op.a_sel      = A_SRAM;
                    i_op.b_sel      = B_BUF;
                    i_op.b_idx      = term;
                    i_op.conj_b     = 1'b1;
                    i_op.subtract   = 1'b1;
                    i_op.prod_shift = 6'd4;
                end
                i_tag.valid     = 1'b1;
                i_tag.last      = (step[2:0] == col);
                i_tag.pivot_ref = (phase == PH_COL_D) && (step == 4'd0);
                i_tag.narrow    = 6'd22;
                i_tag.idx    = row;
                if (phase == PH_COL_D) begin
                    i_tag.dest = D_PIVOT;
                    i_tag.addr = D_BASE + 7'(col);
                end else begin
                    i_tag.dest = D_BUF_SRAM;
                    i_tag.addr = P_BASE + off(col, row);
                end
            end

            PH_COL_L: begin
                i_op.valid   = recip_valid[col];
                i_op.kind    = K_MUL;
                i_op.a_sel   = A_BUF;
                i_op.a_idx   = row;
                i_op.b_sel   = B_Q;
                i_op.b_idx   = col;
                i_op.first   = 1'b1;
                i_tag.valid  = 1'b1;
                i_tag.last   = 1'b1;
                i_tag.dest   = D_SRAM;
                i_tag.addr   = L_BASE + off(col, row);
                i_tag.narrow = 6'd3 + recip_c[col];
            end

            PH_RHS: begin
                i_op.valid = 1'b1;
                if (step == 4'd0) begin
                    i_op.kind      = K_INIT_SRAM;
                    i_op.init_base = 7'd14;
                    i_op.b_sel     = B_SCALE;
                end else begin
                    i_op.kind            = K_MUL;
                    i_op.a_sel           = A_SRAM;
                    i_op.conj_a          = (term < row);
                    i_op.b_sel           = B_TAP;
                    i_op.b_idx           = term;
                    i_op.subtract        = 1'b1;
                    i_op.shift_from_sram = 1'b1;
                end
                i_tag.valid  = 1'b1;
                i_tag.last   = (step == 4'd6);
                i_tag.dest   = pass ? D_BUF : D_MAG;
                i_tag.idx    = row;
                i_tag.narrow = r_shift;
            end

            PH_FWD, PH_BACK: begin
                i_op.valid = 1'b1;
                if (step == 4'd0) begin
                    i_op.kind      = K_INIT_BUF;
                    i_op.a_sel     = A_BUF;
                    i_op.a_idx     = row;
                    i_op.b_sel     = B_SCALE;
                    i_op.init_base = (phase == PH_FWD) ? 7'd16 : 7'd18;
                end else begin
                    i_op.kind     = K_MUL;
                    i_op.a_sel    = A_SRAM;
                    i_op.conj_a   = (phase == PH_BACK);
                    i_op.b_sel    = B_BUF;
                    i_op.b_idx    = (phase == PH_FWD) ? term : 3'(row + 3'(step));
                    i_op.subtract = 1'b1;
                end
                i_tag.valid  = 1'b1;
                i_tag.last   = (phase == PH_FWD) ? (step[2:0] == row) : (step == 4'd7 - 4'(row));
                i_tag.dest   = D_BUF;
                i_tag.idx    = row;
                i_tag.narrow = 6'd18;
            end

            PH_SCALE: begin
                i_op.valid      = 1'b1;
                i_op.kind       = K_MUL;
                i_op.a_sel      = A_BUF;
                i_op.a_idx      = row;
                i_op.b_sel      = B_Q;
                i_op.b_idx      = row;
                i_op.first      = 1'b1;
                i_op.prod_shift = scale_left;
                i_tag.valid     = 1'b1;
                i_tag.last      = 1'b1;
                i_tag.dest      = D_BUF;
                i_tag.idx       = row;
                i_tag.narrow    = scale_right;
            end

            PH_POWER: begin
                i_op.valid   = 1'b1;
                i_op.kind    = K_MUL;
                i_op.first   = 1'b1;
                i_tag.valid  = 1'b1;
                i_tag.last   = 1'b1;
                if (step == 4'd0) begin
                    i_op.a_sel  = A_H1;
                    i_op.b_sel  = B_H1;
                    i_op.conj_b = 1'b1;
                    i_tag.dest  = D_RECIP;
                end else begin
                    i_op.a_sel   = A_BUF;
                    i_op.a_idx   = 3'd7;
                    i_op.b_sel   = B_ROT;
                    i_tag.dest   = D_NUM;
                    i_tag.narrow = 6'd16;
                end
            end

            PH_SCALED: begin
                i_op.valid   = 1'b1;
                i_op.kind    = K_MUL;
                i_op.first   = 1'b1;
                i_op.a_sel   = A_NUM;
                i_op.b_sel   = B_K;
                i_tag.valid  = 1'b1;
                i_tag.last   = 1'b1;
                i_tag.dest   = D_SCALED;
                i_tag.narrow = 6'd21;
            end

            PH_WORD: begin
                i_op.valid      = power_valid;
                i_op.kind       = K_MUL;
                i_op.first      = 1'b1;
                i_op.a_sel      = A_SCALED;
                i_op.b_sel      = B_QPOW;
                i_op.prod_shift = (power_c < 6'd9) ? 6'd9 - power_c : 6'd0;
                i_tag.valid     = 1'b1;
                i_tag.last      = 1'b1;
                i_tag.dest      = D_WORD;
                i_tag.narrow    = (power_c > 6'd9) ? power_c - 6'd9 : 6'd0;
            end

            default: begin
            end
        endcase
    end

    // Read address of the current step
    logic       i_read;
    logic [6:0] i_addr;

    always_comb begin
        i_read = 1'b0;
        i_addr = 7'd0;
        case (phase)
            PH_DIAG: begin
                i_read = 1'b1;
                i_addr = upper(step[2:0], step[2:0]);
            end

            PH_COL_V: begin
                i_read = 1'b1;
                i_addr = P_BASE + off(step[2:0], col);
            end

            PH_COL_D: begin
                i_read = 1'b1;
                i_addr = (step == 4'd0) ? upper(col, col) : L_BASE + off(term, col);
            end

            PH_COL_P: begin
                i_read = 1'b1;
                i_addr = (step == 4'd0) ? upper(col, row) : L_BASE + off(term, row);
            end

            PH_RHS: begin
                i_read = 1'b1;
                if (step == 4'd0) begin
                    i_addr = B_BASE + 7'(row);
                end else if (term < row) begin
                    i_addr = upper(term, row);
                end else begin
                    i_addr = upper(row, term);
                end
            end

            PH_FWD: begin
                i_read = (step != 4'd0);
                i_addr = L_BASE + off(term, row);
            end

            PH_BACK: begin
                i_read = (step != 4'd0);
                i_addr = L_BASE + off(row, 3'(row + 3'(step)));
            end

            default: begin
            end
        endcase
    end

    // Issue rule: drained phase entry, free port, operands ready
    logic operand_ready;

    always_comb begin
        operand_ready = 1'b1;
        if (i_op.kind == K_MUL && i_op.b_sel == B_BUF && phase != PH_COL_V) begin
            operand_ready = buf_valid[i_op.b_idx];
        end
        if (phase == PH_COL_L) begin
            operand_ready = buf_valid[row];
        end
        // The first op of a row and a scaling op wait for the entry they
        // replace and clear its bit at issue, so the substitutions and the
        // scaling need no drain between them.
        if ((phase == PH_FWD || phase == PH_BACK) && step == 4'd0) begin
            operand_ready = buf_valid[row];
        end
        if (phase == PH_SCALE) begin
            operand_ready = recip_valid[row] && buf_valid[row];
        end
    end

    // Read after write
    // A read waits while a result for the same address is still in the
    // pipeline, so a column can start without draining the previous one.
    logic [9:0] pending;
    tag_t       flight [10];

    assign flight = '{m_tag, r_tag, x_tag, t0_tag, t1_tag, t2_tag, t2_tag_sum, t3_tag, n1_tag, w_tag};

    always_comb begin
        for (int k = 0; k < 10; k++) begin
            pending[k] = flight[k].valid && flight[k].last && flight[k].addr == i_addr
                       && (flight[k].dest == D_SRAM || flight[k].dest == D_BUF_SRAM || flight[k].dest == D_PIVOT);
        end
    end

    assign issue = i_op.valid && !drain && operand_ready && !(i_read && (w_sram || |pending));

    // Step counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase       <= PH_IDLE;
            col         <= 3'd0;
            row         <= 3'd0;
            step        <= 4'd0;
            pass        <= 1'b0;
            drain       <= 1'b0;
            buf_valid   <= 8'd0;
            solve_done  <= 1'b0;
        end else begin
            solve_done <= 1'b0;
            if (drain) begin
                if (!busy) begin
                    drain <= 1'b0;
                    if (phase == PH_FINISH) begin
                        solve_done <= 1'b1;
                        phase      <= PH_IDLE;
                    end
                end
            end else begin
                case (phase)
                    PH_IDLE: begin
                        if (solve_start) begin
                            phase <= PH_DIAG;
                            step  <= 4'd0;
                        end
                    end

                    PH_DIAG: begin
                        if (issue) begin
                            step <= step + 4'd1;
                            if (step == 4'd7) begin
                                phase <= PH_RHS;
                                pass  <= 1'b0;
                                row   <= 3'd0;
                                step  <= 4'd0;
                            end
                        end
                    end

                    PH_COL_V: begin
                        if (step[2:0] >= col || step[3]) begin
                            phase <= PH_COL_D;
                            step  <= 4'd0;
                        end else if (issue) begin
                            step <= step + 4'd1;
                        end
                    end

                    PH_COL_D: begin
                        if (issue) begin
                            step <= step + 4'd1;
                            if (step[2:0] == col) begin
                                step <= 4'd0;
                                if (col == 3'd7) begin
                                    phase     <= PH_RHS;
                                    pass      <= 1'b1;
                                    row       <= 3'd0;
                                    buf_valid <= 8'd0;
                                end else begin
                                    phase <= PH_COL_P;
                                    row   <= col + 3'd1;
                                end
                            end
                        end
                    end

                    PH_COL_P: begin
                        if (issue) begin
                            step <= step + 4'd1;
                            if (step[2:0] == col) begin
                                step <= 4'd0;
                                if (row == 3'd7) begin
                                    phase <= PH_COL_L;
                                    row   <= col + 3'd1;
                                end else begin
                                    row <= row + 3'd1;
                                end
                            end
                        end
                    end

                    PH_COL_L: begin
                        if (issue) begin
                            if (row == 3'd7) begin
                                phase     <= PH_COL_V;
                                col       <= col + 3'd1;
                                step      <= 4'd0;
                                buf_valid <= 8'd0;
                            end else begin
                                row <= row + 3'd1;
                            end
                        end
                    end

                    PH_RHS: begin
                        if (issue) begin
                            step <= step + 4'd1;
                            if (step == 4'd6) begin
                                step <= 4'd0;
                                row  <= row + 3'd1;
                                if (row == 3'd7) begin
                                    if (pass) begin
                                        phase <= PH_FWD;
                                    end else begin
                                        phase     <= PH_COL_V;
                                        col       <= 3'd0;
                                        buf_valid <= 8'd0;
                                    end
                                end
                            end
                        end
                    end

                    PH_FWD: begin
                        if (issue) begin
                            step <= step + 4'd1;
                            if (step == 4'd0) begin
                                buf_valid[row] <= 1'b0;
                            end
                            if (step[2:0] == row) begin
                                step <= 4'd0;
                                row  <= row + 3'd1;
                                if (row == 3'd7) begin
                                    phase <= PH_SCALE;
                                end
                            end
                        end
                    end

                    PH_SCALE: begin
                        if (issue) begin
                            buf_valid[row] <= 1'b0;
                            row            <= row + 3'd1;
                            if (row == 3'd7) begin
                                phase <= PH_BACK;
                                row   <= 3'd6;
                                step  <= 4'd0;
                            end
                        end
                    end

                    PH_BACK: begin
                        if (issue) begin
                            step <= step + 4'd1;
                            if (step == 4'd0) begin
                                buf_valid[row] <= 1'b0;
                            end
                            if (step == 4'd7 - 4'(row)) begin
                                step <= 4'd0;
                                row  <= row - 3'd1;
                                if (row == 3'd0) begin
                                    phase <= PH_STORE;
                                    row   <= 3'd0;
                                    drain <= 1'b1;
                                end
                            end
                        end
                    end

                    PH_STORE: begin
                        row <= row + 3'd1;
                        if (row == 3'd7) begin
                            phase <= PH_POWER;
                            step  <= 4'd0;
                        end
                    end

                    PH_POWER: begin
                        if (issue) begin
                            step <= step + 4'd1;
                            if (step == 4'd1) begin
                                phase <= PH_SCALED;
                                drain <= 1'b1;
                            end
                        end
                    end

                    PH_SCALED: begin
                        if (issue) begin
                            phase <= PH_WORD;
                            drain <= 1'b1;
                        end
                    end

                    PH_WORD: begin
                        if (issue) begin
                            phase <= PH_FINISH;
                            drain <= 1'b1;
                        end
                    end

                    default: phase <= PH_IDLE;
                endcase
            end

            if (r_op.valid && r_op.kind == K_VLOAD) begin
                buf_valid[r_op.a_idx] <= 1'b1;
            end
            if (w_write_buf) begin
                buf_valid[w_idx_next] <= 1'b1;
            end
        end
    end

    // Stages M and R: SRAM access, registered read data and operand select
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_op  <= '0;
            m_tag <= '0;
            r_op  <= '0;
            r_tag <= '0;
        end else begin
            m_op  <= issue ? i_op : '0;
            m_tag <= issue ? i_tag : '0;
            r_op  <= m_op;
            r_tag <= m_tag;
        end
    end

    // The read word is registered before any logic sees it, because the
    // macro's access time leaves too little of the cycle for the operand select
    // and the pre-adds.
    logic [52:0] read_data;

    always_ff @(posedge clk) begin
        read_data <= sys_rdata[52:0];
    end

    logic signed [23:0] mem_re, mem_im;
    logic [4:0]         mem_shift;

    assign mem_re    = read_data[23:0];
    assign mem_im    = read_data[47:24];
    assign mem_shift = read_data[52:48];

    logic signed [23:0] tap_re [8];
    logic signed [23:0] tap_im [8];
    logic signed [23:0] h1_re, h1_im;

    always_comb begin
        for (int t = 0; t < 6; t++) begin
            tap_re[t] = 24'($signed(cur_taps[32 * t +: 16]));
            tap_im[t] = 24'($signed(cur_taps[32 * t + 16 +: 16]));
        end
        tap_re[6] = 24'sd0;
        tap_im[6] = 24'sd0;
        tap_re[7] = 24'sd0;
        tap_im[7] = 24'sd0;
    end

    assign h1_re = 24'($signed(new_taps[47:32]));
    assign h1_im = 24'($signed(new_taps[63:48]));

    // Initial values go through the multiplier as m * 2^t, with the rest of the
    // shift left to the product shifter. A shift of 64 or more gives zero.
    logic [6:0]         init_shift;
    logic               init_zero;
    logic signed [23:0] init_scale;
    logic               r_init;

    assign r_init     = (r_op.kind == K_INIT_SRAM) || (r_op.kind == K_INIT_BUF);
    assign init_shift = (r_op.kind == K_INIT_SRAM) ? r_op.init_base + 7'(mem_shift) : r_op.init_base;
    assign init_zero  = init_shift[6];
    assign init_scale = 24'sd1 <<< init_shift[3:0];

    // Buffer operands are read in stage M, a cycle after the valid check at
    // issue. The next value of an entry always comes from a later op, which
    // writes no earlier than its own stage R, so no bypass is needed.
    logic signed [23:0] read_a_re, read_a_im, read_b_re, read_b_im;

    always_ff @(posedge clk) begin
        read_a_re <= buf_re[m_op.a_idx];
        read_a_im <= buf_im[m_op.a_idx];
        read_b_re <= buf_re[m_op.b_idx];
        read_b_im <= buf_im[m_op.b_idx];
    end

    logic signed [23:0] a_re, a_im, b_re, b_im;
    logic [5:0]         mac_shift;

    always_comb begin
        case (r_op.a_sel)
            A_SRAM: begin
                a_re = mem_re;
                a_im = mem_im;
            end
            A_BUF: begin
                a_re = read_a_re;
                a_im = read_a_im;
            end
            A_H1: begin
                a_re = h1_re;
                a_im = h1_im;
            end
            A_NUM: begin
                a_re = numerator;
                a_im = 24'sd0;
            end
            default: begin
                a_re = scaled;
                a_im = 24'sd0;
            end
        endcase
        if (r_init && init_zero) begin
            a_re = 24'sd0;
            a_im = 24'sd0;
        end

        case (r_op.b_sel)
            B_BUF: begin
                b_re = read_b_re;
                b_im = read_b_im;
            end
            B_TAP: begin
                b_re = tap_re[r_op.b_idx];
                b_im = tap_im[r_op.b_idx];
            end
            B_Q: begin
                b_re = 24'(recip_q[r_op.b_idx]);
                b_im = 24'sd0;
            end
            B_H1: begin
                b_re = h1_re;
                b_im = h1_im;
            end
            B_ROT: begin
                b_re = h1_im;
                b_im = h1_re;
            end
            B_K: begin
                b_re = INV_TWO_PI;
                b_im = 24'sd0;
            end
            B_SCALE: begin
                b_re = init_scale;
                b_im = 24'sd0;
            end
            default: begin
                b_re = 24'(power_q);
                b_im = 24'sd0;
            end
        endcase

        if (r_op.shift_from_sram) begin
            mac_shift = 6'(mem_shift);
        end else if (r_init) begin
            mac_shift = {init_shift[5:4], 4'd0};
        end else begin
            mac_shift = r_op.prod_shift;
        end
    end

    // Diagonal scan for the block exponent of A
    logic [5:0] mem_length;

    always_comb begin
        mem_length = 6'd0;
        for (int b = 0; b < 24; b++) begin
            if (mem_re[b]) begin
                mem_length = 6'(b + 1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            diag_length <= 6'd0;
        end else if (phase == PH_IDLE && solve_start) begin
            diag_length <= 6'd0;
        end else if (r_op.valid && r_op.kind == K_DIAG && !mem_re[23] && mem_re != 24'sd0) begin
            if (mem_length + 6'(mem_shift) > diag_length) begin
                diag_length <= mem_length + 6'(mem_shift);
            end
        end
    end

    // Multiply-add
    logic r_mac;

    assign r_mac = r_op.valid && (r_op.kind == K_INIT_SRAM || r_op.kind == K_INIT_BUF || r_op.kind == K_MUL);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            x_tag <= '0;
        end else begin
            x_tag <= r_mac ? r_tag : '0;
        end
    end

    orxeq_bfp_mac #(
        .ACC_BITS (ACC_BITS)
    ) u_mac (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (r_mac),
        .in_first    (r_op.first || r_init),
        .in_subtract (r_op.subtract),
        .in_conj_a   (r_op.conj_a),
        .in_conj_b   (r_op.conj_b),
        .in_shift    (mac_shift),
        .in_a_re     (a_re),
        .in_a_im     (a_im),
        .in_b_re     (b_re),
        .in_b_im     (b_im),
        .acc_valid   (acc_valid),
        .acc_re      (acc_re),
        .acc_im      (acc_im)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            t0_tag <= '0;
            t1_tag <= '0;
            t2_tag     <= '0;
            t2_tag_sum <= '0;
            t3_tag     <= '0;
        end else begin
            t0_tag <= x_tag;
            t1_tag <= t0_tag;
            t2_tag <= t1_tag;
            t2_tag_sum <= t2_tag;
            t3_tag     <= t2_tag_sum;
        end
    end

    // Pivot test
    // The first term of a diagonal is A(j, j) 2^alpha alone. We keep the largest
    // acc that still fails, floor((init - 1) / 2^10), so the test needs no wide shift.
    logic t3_last;
    logic t3_pivot_init;
    logic pivot_failed;

    assign t3_last       = t3_tag.valid && t3_tag.last && acc_valid;
    assign t3_pivot_init = t3_tag.valid && t3_tag.pivot_ref && acc_valid;
    assign pivot_failed  = (acc_re <= 0) || (!t3_pivot_init && acc_re <= pivot_limit);

    always_ff @(posedge clk) begin
        if (t3_pivot_init) begin
            pivot_limit <= (acc_re - ACC_BITS'(1)) >>> 10;
        end
    end

    // Stage N1: shift, round and sticky bits, range
    logic [5:0]          n1_shift;
    logic [6:0]          n1_top;
    logic [ACC_BITS-1:0] low_mask, high_mask, round_mask;

    assign n1_shift   = t3_tag.narrow;
    assign n1_top     = 7'(n1_shift) + 7'd23;
    assign round_mask = (n1_shift == 6'd0) ? '0 : ACC_BITS'(1) << (n1_shift - 6'd1);
    assign low_mask   = round_mask - ACC_BITS'(|round_mask);
    assign high_mask  = (n1_top >= 7'(ACC_BITS)) ? '0 : ~((ACC_BITS'(1) << n1_top) - ACC_BITS'(1));

    logic [23:0] shifted_re, shifted_im;

    assign shifted_re = 24'(acc_re >>> n1_shift);
    assign shifted_im = 24'(acc_im >>> n1_shift);

    logic signed [23:0] n1_re, n1_im;
    logic               n1_round_re, n1_round_im, n1_sticky_re, n1_sticky_im;
    logic               n1_fits_re, n1_fits_im, n1_sign_re, n1_sign_im;
    logic               n1_failed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            n1_tag <= '0;
        end else begin
            n1_tag <= t3_last ? t3_tag : '0;
        end
    end

    always_ff @(posedge clk) begin
        n1_re        <= shifted_re;
        n1_im        <= shifted_im;
        n1_round_re  <= |(acc_re & round_mask);
        n1_round_im  <= |(acc_im & round_mask);
        n1_sticky_re <= |(acc_re & low_mask);
        n1_sticky_im <= |(acc_im & low_mask);
        n1_fits_re   <= !(|((acc_re ^ {ACC_BITS{acc_re[ACC_BITS-1]}}) & high_mask));
        n1_fits_im   <= !(|((acc_im ^ {ACC_BITS{acc_im[ACC_BITS-1]}}) & high_mask));
        n1_sign_re   <= acc_re[ACC_BITS-1];
        n1_sign_im   <= acc_im[ACC_BITS-1];
        n1_failed    <= pivot_failed;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spread <= '0;
        end else if (phase == PH_IDLE && solve_start) begin
            spread <= '0;
        end else if (t3_last && t3_tag.dest == D_MAG) begin
            spread <= spread | (acc_re ^ {ACC_BITS{acc_re[ACC_BITS-1]}}) | (acc_im ^ {ACC_BITS{acc_im[ACC_BITS-1]}});
        end
    end

    // Stage N2: round half to even and saturate
    // The only carry out of the 24 bits is from the largest value, which
    // already is the saturated result.
    function automatic logic signed [23:0] finish(input logic signed [23:0] value, input logic round,
                                                   input logic sticky, input logic fits, input logic sign);
        if (!fits) begin
            finish = sign ? 24'sh800000 : 24'sh7FFFFF;
        end else if (value == 24'sh7FFFFF) begin
            finish = value;
        end else begin
            finish = value + {23'd0, round & (sticky | value[0])};
        end
    endfunction

    logic signed [23:0] n2_re, n2_im;

    assign n2_re = finish(n1_re, n1_round_re, n1_sticky_re, n1_fits_re, n1_sign_re);
    assign n2_im = finish(n1_im, n1_round_im, n1_sticky_im, n1_fits_im, n1_sign_im);
    assign w_write_buf = n1_tag.valid && (n1_tag.dest == D_BUF || n1_tag.dest == D_BUF_SRAM);
    assign w_idx_next  = n1_tag.idx;

    logic signed [23:0] w_re, w_im;
    logic               w_failed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_tag <= '0;
        end else begin
            w_tag <= n1_tag;
        end
    end

    always_ff @(posedge clk) begin
        w_re     <= n2_re;
        w_im     <= (n1_tag.dest == D_PIVOT) ? 24'sd0 : n2_im;
        w_failed <= n1_failed;
        if (w_write_buf) begin
            buf_re[n1_tag.idx] <= n2_re;
            buf_im[n1_tag.idx] <= n2_im;
        end else if (r_op.valid && r_op.kind == K_VLOAD) begin
            buf_re[r_op.a_idx] <= mem_re;
            buf_im[r_op.a_idx] <= mem_im;
        end
        if (n1_tag.valid && n1_tag.dest == D_NUM) begin
            numerator <= n2_re;
        end
        if (n1_tag.valid && n1_tag.dest == D_SCALED) begin
            scaled <= n2_re;
        end
    end

    // Reciprocals of the pivots and of |h1|^2
    logic        recip_start;
    logic [31:0] recip_value;
    logic        recip_done;
    logic [22:0] recip_quotient;
    logic [5:0]  recip_count;
    logic        recip_power;
    logic [2:0]  recip_index;

    always_comb begin
        recip_start = 1'b0;
        recip_value = 32'd0;
        if (n1_tag.valid && n1_tag.dest == D_PIVOT) begin
            recip_start = 1'b1;
            recip_value = n1_failed ? 32'd0 : {8'd0, n2_re};
        end else if (t3_last && t3_tag.dest == D_RECIP) begin
            recip_start = 1'b1;
            recip_value = acc_re[31:0];
        end
    end

    orxeq_reciprocal u_reciprocal (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (recip_start),
        .value    (recip_value),
        .done     (recip_done),
        .quotient (recip_quotient),
        .count    (recip_count)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            recip_valid <= 8'd0;
            power_valid <= 1'b0;
            recip_power <= 1'b0;
            recip_index <= 3'd0;
            pivot_fail  <= 8'd0;
        end else begin
            if (phase == PH_IDLE && solve_start) begin
                recip_valid <= 8'd0;
                power_valid <= 1'b0;
                pivot_fail  <= 8'd0;
            end
            if (recip_start) begin
                recip_power <= (t3_last && t3_tag.dest == D_RECIP) && !(n1_tag.valid && n1_tag.dest == D_PIVOT);
                recip_index <= n1_tag.addr[2:0] - D_BASE[2:0];
            end
            if (w_tag.valid && w_tag.dest == D_PIVOT) begin
                pivot_fail[w_tag.addr[2:0] - D_BASE[2:0]] <= w_failed;
            end
            if (recip_done) begin
                if (recip_power) begin
                    power_valid <= 1'b1;
                end else begin
                    recip_valid[recip_index] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (recip_done) begin
            if (recip_power) begin
                power_q <= recip_quotient;
                power_c <= recip_count;
            end else begin
                recip_q[recip_index] <= recip_quotient;
                recip_c[recip_index] <= recip_count;
            end
        end
    end

    assign singular = |pivot_fail;

    // Tap, delay and frequency results
    // The solution word is registered once on its way to the tap update.
    logic signed [23:0] solution_re, solution_im;
    logic signed [23:0] store_re, store_im;
    logic               store_valid;
    logic [2:0]         store_row;
    logic signed [19:0] tap_sum_re, tap_sum_im;
    logic signed [24:0] tau_negated;
    logic signed [20:0] tau_raw;

    assign solution_re = buf_re[row];
    assign solution_im = buf_im[row];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            store_valid <= 1'b0;
        end else begin
            store_valid <= (phase == PH_STORE) && !drain;
        end
    end

    always_ff @(posedge clk) begin
        store_row <= row;
        store_re  <= solution_re;
        store_im  <= solution_im;
    end

    assign tap_sum_re  = 20'(tap_re[store_row]) + 20'((25'(store_re) + 25'sd31 + 25'($signed({1'b0, store_re[6]}))) >>> 6);
    assign tap_sum_im  = 20'(tap_im[store_row]) + 20'((25'(store_im) + 25'sd31 + 25'($signed({1'b0, store_im[6]}))) >>> 6);
    assign tau_negated = -25'(store_re);
    assign tau_raw     = 21'((tau_negated + 25'sd7 + 25'($signed({1'b0, tau_negated[4]}))) >>> 4);

    function automatic logic [15:0] sat16(input logic signed [19:0] value);
        if (value > 20'sd32767) begin
            sat16 = 16'h7FFF;
        end else if (value < -20'sd32768) begin
            sat16 = 16'h8000;
        end else begin
            sat16 = value[15:0];
        end
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            new_taps   <= '0;
            tau_step   <= 26'd0;
            freq_step  <= 32'd0;
            step_small <= 1'b0;
        end else begin
            if (store_valid) begin
                // Constant slices per row: a variable part-select here was read differently by the synthesis front end
                for (int tap = 0; tap < 6; tap++) begin
                    if (store_row == 3'(tap)) begin
                        new_taps[32 * tap +: 16]      <= sat16(tap_sum_re);
                        new_taps[32 * tap + 16 +: 16] <= sat16(tap_sum_im);
                    end
                end
                if (store_row == 3'd6) begin
                    step_small <= (tau_raw < 21'sd64) && (tau_raw > -21'sd64);
                    if (tau_raw > 21'sd32768) begin
                        tau_step <= 26'sd32768;
                    end else if (tau_raw < -21'sd32768) begin
                        tau_step <= -26'sd32768;
                    end else begin
                        tau_step <= 26'(tau_raw);
                    end
                end
            end
            if (w_tag.valid && w_tag.dest == D_WORD) begin
                if (w_re > 24'sd1048576) begin
                    freq_step <= 32'sd1048576;
                end else if (w_re < -24'sd1048576) begin
                    freq_step <= -32'sd1048576;
                end else begin
                    freq_step <= 32'(w_re);
                end
            end
        end
    end

    // u_system port: result writes first, then reads of the current step
    always_comb begin
        sys_en    = 1'b0;
        sys_wen   = 1'b0;
        sys_addr  = i_addr;
        sys_wdata = 64'd0;
        if (w_sram) begin
            sys_en    = 1'b1;
            sys_wen   = 1'b1;
            sys_addr  = w_tag.addr;
            sys_wdata = {16'd0, w_im, w_re};
        end else if (phase == PH_STORE && !drain) begin
            sys_en    = 1'b1;
            sys_wen   = 1'b1;
            sys_addr  = X_BASE + 7'(row);
            sys_wdata = {16'd0, solution_im, solution_re};
        end else if (issue && i_read) begin
            sys_en = 1'b1;
        end
    end

endmodule
