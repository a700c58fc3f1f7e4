// Solver for the alignment and filter solves. It takes a principal subsystem of
// the 8-unknown system in u_system (five unknowns for the alignment, seven for
// the filter), forms each entry from its stored terms, factors it as L D L^H
// column by column and solves for the coefficients themselves by forward
// substitution, diagonal scaling and back substitution. Every step is an op
// through one complex multiply-add, and L, D, P = L D and the solution are kept
// in u_system. The last ops give the taps, the delay step and the frequency step.
module orxeq_solver (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         solve_start,
    input  logic         solve_kind,
    input  logic         solve_conjugate,
    output logic         solve_done,
    output logic [191:0] new_taps,
    output logic [25:0]  tau_step,
    output logic [31:0]  freq_step,
    output logic         step_small,
    output logic         freq_small,
    output logic [6:0]   pivot_fail,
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

    // Stored column of an unknown
    // Alignment: h1, frequency, delay, h_s, g1. Filter: h1, frequency, h0, h2, g1, g0, g2.
    // The alignment's h_s is the column pair 0 and 2, and its entry here is 0.
    function automatic logic [2:0] column_of(input logic filter, input logic [2:0] unknown);
        case (unknown)
            3'd0:    column_of = 3'd1;
            3'd1:    column_of = 3'd7;
            3'd2:    column_of = filter ? 3'd0 : 3'd6;
            3'd3:    column_of = filter ? 3'd2 : 3'd0;
            3'd4:    column_of = 3'd4;
            3'd5:    column_of = 3'd3;
            default: column_of = 3'd5;
        endcase
    endfunction

    // Solution row that gives each tap, 7 for none
    function automatic logic [2:0] tap_source(input logic filter, input int tap);
        case (tap)
            0:       tap_source = filter ? 3'd2 : 3'd3;
            1:       tap_source = 3'd0;
            2:       tap_source = 3'd3;
            3:       tap_source = filter ? 3'd5 : 3'd7;
            4:       tap_source = 3'd4;
            default: tap_source = filter ? 3'd6 : 3'd7;
        endcase
    endfunction

    typedef enum logic [3:0] {
        PH_IDLE,
        PH_SCAN,
        PH_RHS,
        PH_COL_V,
        PH_COL_D,
        PH_COL_P,
        PH_COL_L,
        PH_FWD,
        PH_SCALE,
        PH_POWER,
        PH_BACK,
        PH_STORE,
        PH_NUM,
        PH_SCALED,
        PH_WORD,
        PH_FINISH
    } phase_t;

    typedef enum logic [2:0] {
        K_NONE,
        K_VLOAD,
        K_TERM,
        K_INIT_BUF,
        K_MUL
    } kind_t;

    typedef enum logic [2:0] {
        A_SRAM,
        A_BUF,
        A_GAIN,
        A_NUM,
        A_SCALED
    } a_sel_t;

    typedef enum logic [2:0] {
        B_BUF,
        B_Q,
        B_GAIN,
        B_ROT,
        B_K,
        B_QPOW,
        B_SCALE
    } b_sel_t;

    typedef enum logic [3:0] {
        D_NONE,
        D_BLOCK,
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
        logic [6:0] init_base;
        logic [5:0] prod_shift;
    } op_t;

    typedef struct packed {
        logic       valid;
        logic       last;
        logic       pivot_ref;
        logic       drop;
        logic       low_floor;
        logic       gain;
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
    // Index of the L column in an update op, step less the entry's terms. It is
    // counted on its own so that the L address does not wait for the term count.
    logic [2:0] k_index;
    logic       pass;
    logic       drain;
    logic       filter;
    logic       conjugate;
    logic [2:0] last_unknown;
    logic [3:0] block_wait;
    logic       start;

    assign start        = (phase == PH_IDLE) && solve_start;
    assign last_unknown = filter ? 3'd6 : 3'd4;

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
    logic [15:0]        gain_re, gain_im;
    logic               gain_valid;
    logic [ACC_BITS-1:0] block;
    logic [ACC_BITS-1:0] spread;
    logic signed [ACC_BITS-1:0] pivot_limit;
    logic signed [23:0] numerator;
    logic signed [23:0] scaled;

    // Pipeline registers
    op_t  i_op, m_op, r_op;
    tag_t i_tag, m_tag, r_tag, x_tag, t0_tag, t1_tag, t2_tag, t2_tag_sum, t3_tag, n1_tag;

    // The last stage needs only the address, destination and gain bit of a tag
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

    // Block exponents
    // The registered copies settle while ten cycles pass after the last scan op
    // and long before the second right-hand side pass.
    function automatic logic [5:0] bit_length(input logic [ACC_BITS-1:0] value);
        bit_length = 6'd0;
        for (int b = 0; b < ACC_BITS; b++) begin
            if (value[b]) begin
                bit_length = 6'(b + 1);
            end
        end
    endfunction

    logic [5:0] block_length;
    logic [5:0] spread_length;
    logic [5:0] lambda;
    logic [5:0] alpha;
    logic [5:0] r_shift;

    assign block_length  = bit_length(block);
    assign spread_length = bit_length(spread);

    always_ff @(posedge clk) begin
        lambda  <= block_length;
        alpha   <= 6'd44 - block_length;
        r_shift <= (spread_length > 6'd22) ? spread_length - 6'd22 : 6'd0;
    end

    logic signed [7:0] scale_shift;
    logic [5:0]        scale_right;
    logic [5:0]        scale_left;

    assign scale_shift = 8'(lambda) - 8'(r_shift) - 8'sd9 + 8'(recip_c[row]);
    assign scale_right = (scale_shift > 0) ? 6'(scale_shift) : 6'd0;
    // Any nonzero product here is at least 2^21, so a left shift beyond 3 saturates
    // exactly as a shift of 3 does. The cap keeps the shifted product inside 64 bits.
    assign scale_left  = (scale_shift >= 0) ? 6'd0 : ((scale_shift < -8'sd3) ? 6'd3 : 6'(-scale_shift));

    // Entry terms
    // An entry of the subsystem is one stored word, or for the alignment's h_s
    // two, and three on its own diagonal, where A(0,2) + A(2,0) enters as 2 A(0,2).
    logic [2:0] entry_row, entry_col;
    logic       row_pair, col_pair;
    logic [2:0] row_column, col_column;
    logic [3:0] entry_terms;
    logic [3:0] entry_ops;
    logic       is_term;
    logic [2:0] term_m, term_n;
    logic       term_double;
    logic       term_conj;
    logic [6:0] term_addr;
    logic [2:0] pair_column;

    assign entry_row   = (phase == PH_COL_D) ? col : row;
    assign entry_col   = (phase == PH_COL_D || phase == PH_COL_P) ? col : row;
    assign row_pair    = !filter && entry_row == 3'd3;
    assign col_pair    = !filter && entry_col == 3'd3;
    assign row_column  = column_of(filter, entry_row);
    assign col_column  = column_of(filter, entry_col);
    assign pair_column = {1'b0, step[0], 1'b0};

    always_comb begin
        term_double = 1'b0;
        if (phase == PH_RHS) begin
            entry_terms = row_pair ? 4'd2 : 4'd1;
            term_m      = row_pair ? pair_column : row_column;
            term_n      = term_m;
        end else if (entry_row == entry_col) begin
            entry_terms = row_pair ? 4'd3 : 4'd1;
            term_m      = row_column;
            term_n      = row_column;
            if (row_pair) begin
                case (step[1:0])
                    2'd0: begin
                        term_m = 3'd0;
                        term_n = 3'd0;
                    end
                    2'd1: begin
                        term_m = 3'd2;
                        term_n = 3'd2;
                    end
                    default: begin
                        term_m      = 3'd0;
                        term_n      = 3'd2;
                        term_double = 1'b1;
                    end
                endcase
            end
        end else begin
            entry_terms = (row_pair || col_pair) ? 4'd2 : 4'd1;
            term_m      = row_pair ? pair_column : row_column;
            term_n      = col_pair ? pair_column : col_column;
        end
    end

    assign term_conj = term_m > term_n;
    assign term_addr = (phase == PH_RHS) ? B_BASE + 7'(term_m) : (term_conj ? upper(term_n, term_m) : upper(term_m, term_n));
    assign entry_ops = entry_terms + 4'(col);
    assign is_term   = step < entry_terms;

    // Op of the current step
    logic [2:0] term;

    always_comb begin
        i_op  = '0;
        i_tag = '0;
        term  = 3'(step - 4'd1);
        case (phase)
            PH_SCAN, PH_RHS: begin
                i_op.valid      = 1'b1;
                i_op.kind       = K_TERM;
                i_op.a_sel      = A_SRAM;
                i_op.b_sel      = B_SCALE;
                i_op.conj_a     = term_conj;
                i_op.first      = (step == 4'd0);
                i_op.init_base  = (phase == PH_RHS) ? 7'd14 : {6'd0, term_double};
                i_tag.valid     = 1'b1;
                i_tag.last      = (step == entry_terms - 4'd1);
                i_tag.idx       = row;
                i_tag.narrow    = r_shift;
                if (phase == PH_SCAN) begin
                    i_tag.dest = D_BLOCK;
                end else begin
                    i_tag.dest = pass ? D_BUF : D_MAG;
                end
            end

            PH_COL_V: begin
                i_op.valid = (step[2:0] < col) && !step[3];
                i_op.kind  = K_VLOAD;
                i_op.a_idx = step[2:0];
            end

            PH_COL_D, PH_COL_P: begin
                i_op.valid = 1'b1;
                if (is_term) begin
                    i_op.kind      = K_TERM;
                    i_op.a_sel     = A_SRAM;
                    i_op.b_sel     = B_SCALE;
                    i_op.conj_a    = term_conj;
                    i_op.first     = (step == 4'd0);
                    i_op.init_base = 7'(alpha) + 7'(term_double);
                end else begin
                    i_op.kind       = K_MUL;
                    i_op.a_sel      = A_SRAM;
                    i_op.b_sel      = B_BUF;
                    i_op.b_idx      = k_index;
                    i_op.conj_b     = 1'b1;
                    i_op.subtract   = 1'b1;
                    i_op.prod_shift = 6'd4;
                end
                i_tag.valid     = 1'b1;
                i_tag.last      = (step == entry_ops - 4'd1);
                i_tag.pivot_ref = (phase == PH_COL_D) && (step == entry_terms - 4'd1);
                i_tag.narrow    = 6'd22;
                i_tag.idx       = row;
                if (phase == PH_COL_D) begin
                    i_tag.dest = D_PIVOT;
                    i_tag.addr = D_BASE + 7'(col);
                    i_tag.drop      = filter && !conjugate && col >= 3'd4;
                    i_tag.low_floor = !filter && col == 3'd2;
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

            PH_FWD, PH_BACK: begin
                i_op.valid = 1'b1;
                if (step == 4'd0) begin
                    i_op.kind      = K_INIT_BUF;
                    i_op.a_sel     = A_BUF;
                    i_op.a_idx     = row;
                    i_op.b_sel     = B_SCALE;
                    i_op.first     = 1'b1;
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
                i_tag.last   = (phase == PH_FWD) ? (step[2:0] == row) : (step == 4'(last_unknown - row));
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
                i_tag.gain      = (row == 3'd0);
                i_tag.dest      = D_BUF;
                i_tag.idx       = row;
                i_tag.narrow    = scale_right;
            end

            PH_POWER: begin
                i_op.valid  = 1'b1;
                i_op.kind   = K_MUL;
                i_op.first  = 1'b1;
                i_op.a_sel  = A_GAIN;
                i_op.b_sel  = B_GAIN;
                i_op.conj_b = 1'b1;
                i_tag.valid = 1'b1;
                i_tag.last  = 1'b1;
                i_tag.dest  = D_RECIP;
            end

            PH_NUM: begin
                i_op.valid   = 1'b1;
                i_op.kind    = K_MUL;
                i_op.first   = 1'b1;
                i_op.a_sel   = A_BUF;
                i_op.a_idx   = 3'd1;
                i_op.b_sel   = B_ROT;
                i_tag.valid  = 1'b1;
                i_tag.last   = 1'b1;
                i_tag.dest   = D_NUM;
                i_tag.narrow = 6'd16;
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
    // Only reads of L and P can meet a write in flight, so the hazard check
    // takes their address alone and the entry terms stay off the issue path.
    logic       i_read;
    logic       own_read;
    logic [6:0] own_addr;
    logic [6:0] i_addr;

    always_comb begin
        own_read = 1'b0;
        own_addr = 7'd0;
        case (phase)
            PH_COL_V: begin
                own_read = 1'b1;
                own_addr = P_BASE + off(step[2:0], col);
            end

            PH_COL_D: begin
                own_read = !is_term;
                own_addr = L_BASE + off(k_index, col);
            end

            PH_COL_P: begin
                own_read = !is_term;
                own_addr = L_BASE + off(k_index, row);
            end

            PH_FWD: begin
                own_read = (step != 4'd0);
                own_addr = L_BASE + off(term, row);
            end

            PH_BACK: begin
                own_read = (step != 4'd0);
                own_addr = L_BASE + off(row, 3'(row + 3'(step)));
            end

            default: begin
            end
        endcase
    end

    assign i_read = own_read || phase == PH_SCAN || phase == PH_RHS || ((phase == PH_COL_D || phase == PH_COL_P) && is_term);
    assign i_addr = own_read ? own_addr : term_addr;

    // Issue rule: drained phase entry, free port, operands ready
    logic operand_ready;

    always_comb begin
        operand_ready = 1'b1;
        if (i_op.kind == K_MUL && i_op.b_sel == B_BUF) begin
            operand_ready = buf_valid[i_op.b_idx];
        end
        if (phase == PH_COL_D && step == 4'd0) begin
            operand_ready = (block_wait == 4'd0);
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
        if (phase == PH_POWER) begin
            operand_ready = gain_valid;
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
            pending[k] = flight[k].valid && flight[k].last && flight[k].addr == own_addr
                       && (flight[k].dest == D_SRAM || flight[k].dest == D_BUF_SRAM || flight[k].dest == D_PIVOT);
        end
    end

    assign issue = i_op.valid && !drain && operand_ready && !(i_read && w_sram) && !(own_read && |pending);

    // Step counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase       <= PH_IDLE;
            col         <= 3'd0;
            row         <= 3'd0;
            step        <= 4'd0;
            k_index     <= 3'd0;
            pass        <= 1'b0;
            drain       <= 1'b0;
            buf_valid   <= 8'd0;
            block_wait  <= 4'd0;
            solve_done  <= 1'b0;
        end else begin
            solve_done <= 1'b0;
            if (block_wait != 4'd0) begin
                block_wait <= block_wait - 4'd1;
            end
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
                            phase     <= PH_SCAN;
                            row       <= 3'd0;
                            step      <= 4'd0;
                            buf_valid <= 8'd0;
                        end
                    end

                    PH_SCAN: begin
                        if (issue) begin
                            step <= step + 4'd1;
                            if (step == entry_terms - 4'd1) begin
                                step <= 4'd0;
                                row  <= row + 3'd1;
                                if (row == last_unknown) begin
                                    phase      <= PH_RHS;
                                    pass       <= 1'b0;
                                    row        <= 3'd0;
                                    block_wait <= 4'd9;
                                end
                            end
                        end
                    end

                    PH_RHS: begin
                        if (issue) begin
                            step <= step + 4'd1;
                            if (step == entry_terms - 4'd1) begin
                                step <= 4'd0;
                                row  <= row + 3'd1;
                                if (row == last_unknown) begin
                                    row <= 3'd0;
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

                    PH_COL_V: begin
                        k_index <= 3'd0;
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
                            if (!is_term) begin
                                k_index <= k_index + 3'd1;
                            end
                            if (step == entry_ops - 4'd1) begin
                                step    <= 4'd0;
                                k_index <= 3'd0;
                                if (col == last_unknown) begin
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
                            if (!is_term) begin
                                k_index <= k_index + 3'd1;
                            end
                            if (step == entry_ops - 4'd1) begin
                                step    <= 4'd0;
                                k_index <= 3'd0;
                                if (row == last_unknown) begin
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
                            if (row == last_unknown) begin
                                phase     <= PH_COL_V;
                                col       <= col + 3'd1;
                                step      <= 4'd0;
                                buf_valid <= 8'd0;
                            end else begin
                                row <= row + 3'd1;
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
                                if (row == last_unknown) begin
                                    phase <= PH_SCALE;
                                    row   <= 3'd0;
                                end
                            end
                        end
                    end

                    // The gain product goes between the scaling of rows 0 and 1
                    PH_SCALE: begin
                        if (issue) begin
                            buf_valid[row] <= 1'b0;
                            row            <= row + 3'd1;
                            if (row == 3'd0) begin
                                phase <= PH_POWER;
                            end
                            if (row == last_unknown) begin
                                phase <= PH_BACK;
                                row   <= last_unknown - 3'd1;
                                step  <= 4'd0;
                            end
                        end
                    end

                    PH_POWER: begin
                        if (issue) begin
                            phase <= PH_SCALE;
                        end
                    end

                    PH_BACK: begin
                        if (issue) begin
                            step <= step + 4'd1;
                            if (step == 4'd0) begin
                                buf_valid[row] <= 1'b0;
                            end
                            if (step == 4'(last_unknown - row)) begin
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
                        if (row == last_unknown) begin
                            phase <= PH_NUM;
                        end
                    end

                    PH_NUM: begin
                        if (issue) begin
                            phase <= PH_SCALED;
                            drain <= 1'b1;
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

    always_ff @(posedge clk) begin
        if (start) begin
            filter    <= solve_kind;
            conjugate <= solve_conjugate;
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

    // Entry terms and initial values go through the multiplier as m * 2^k, with
    // the rest of the shift left to the product shifter. A term takes k from the
    // low bits of its stored shift alone, so the sum of the shifts feeds only the
    // shifter and never the operands. A shift of 64 or more gives zero, and the
    // MAC clears that product after the multiplier for the same reason.
    logic [3:0]         init_low;
    logic [6:0]         init_shift;
    logic               init_zero;
    logic signed [23:0] init_scale;
    logic               r_init;

    assign r_init     = (r_op.kind == K_TERM) || (r_op.kind == K_INIT_BUF);
    assign init_low   = (r_op.kind == K_TERM) ? mem_shift[3:0] : r_op.init_base[3:0];
    assign init_shift = (r_op.kind == K_TERM) ? r_op.init_base + {2'd0, mem_shift[4], 4'd0}
                                              : {r_op.init_base[6:4], 4'd0};
    assign init_zero  = init_shift[6];
    assign init_scale = 24'sd1 <<< init_low;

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
    logic signed [23:0] gain_wide_re, gain_wide_im;

    assign gain_wide_re = 24'($signed(gain_re));
    assign gain_wide_im = 24'($signed(gain_im));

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
            A_GAIN: begin
                a_re = gain_wide_re;
                a_im = gain_wide_im;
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
        case (r_op.b_sel)
            B_BUF: begin
                b_re = read_b_re;
                b_im = read_b_im;
            end
            B_Q: begin
                b_re = 24'(recip_q[r_op.b_idx]);
                b_im = 24'sd0;
            end
            B_GAIN: begin
                b_re = gain_wide_re;
                b_im = gain_wide_im;
            end
            B_ROT: begin
                b_re = gain_wide_im;
                b_im = gain_wide_re;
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

        if (r_init) begin
            mac_shift = init_shift[5:0];
        end else begin
            mac_shift = r_op.prod_shift;
        end
    end

    // Multiply-add
    logic r_mac;
    logic r_zero;

    assign r_mac  = r_op.valid && (r_op.kind == K_TERM || r_op.kind == K_INIT_BUF || r_op.kind == K_MUL);
    assign r_zero = r_init && init_zero;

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
        .in_first    (r_op.first),
        .in_zero     (r_zero),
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
            t0_tag     <= '0;
            t1_tag     <= '0;
            t2_tag     <= '0;
            t2_tag_sum <= '0;
            t3_tag     <= '0;
        end else begin
            t0_tag     <= x_tag;
            t1_tag     <= t0_tag;
            t2_tag     <= t1_tag;
            t2_tag_sum <= t2_tag;
            t3_tag     <= t2_tag_sum;
        end
    end

    // Pivot test
    // The last term of a diagonal leaves a0 = S(j, j) 2^alpha in the accumulator.
    // We keep the largest acc that still fails against it, floor((a0 - 1) / 2^10),
    // so the test needs no wide shift. The floors 2^32 and, for the alignment's
    // delay, 2^26 are tests of the high bits.
    logic t3_last;
    logic t3_pivot_ref;
    logic below_floor;
    logic pivot_failed;

    assign t3_last      = t3_tag.valid && t3_tag.last && acc_valid;
    assign t3_pivot_ref = t3_tag.valid && t3_tag.pivot_ref && acc_valid;
    assign below_floor  = acc_re[ACC_BITS-1] || !(|acc_re[ACC_BITS-2:32] || (t3_tag.low_floor && |acc_re[31:26]));
    assign pivot_failed = below_floor || (!t3_pivot_ref && acc_re <= pivot_limit) || t3_tag.drop;

    always_ff @(posedge clk) begin
        if (t3_pivot_ref) begin
            pivot_limit <= (acc_re - ACC_BITS'(1)) >>> 10;
        end
    end

    // Block registers of the diagonal scan and the right-hand side
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            block  <= '0;
            spread <= '0;
        end else if (start) begin
            block  <= '0;
            spread <= '0;
        end else if (t3_last && t3_tag.dest == D_BLOCK) begin
            block <= block | (acc_re ^ {ACC_BITS{acc_re[ACC_BITS-1]}});
        end else if (t3_last && t3_tag.dest == D_MAG) begin
            spread <= spread | (acc_re ^ {ACC_BITS{acc_re[ACC_BITS-1]}}) | (acc_im ^ {ACC_BITS{acc_im[ACC_BITS-1]}});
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

    // Q4.20 to a Q2.14 tap, rounded half to even and saturated
    function automatic logic [15:0] to_tap(input logic signed [23:0] value);
        logic signed [18:0] rounded;
        rounded = 19'((25'(value) + 25'sd31 + 25'($signed({1'b0, value[6]}))) >>> 6);
        if (rounded > 19'sd32767) begin
            to_tap = 16'h7FFF;
        end else if (rounded < -19'sd32768) begin
            to_tap = 16'h8000;
        end else begin
            to_tap = rounded[15:0];
        end
    endfunction

    // Gain of the single-tap fit, T(z_0), for the frequency step
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gain_valid <= 1'b0;
        end else if (start) begin
            gain_valid <= 1'b0;
        end else if (w_tag.valid && w_tag.gain) begin
            gain_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (w_tag.valid && w_tag.gain) begin
            gain_re <= to_tap(w_re);
            gain_im <= to_tap(w_im);
        end
    end

    // Reciprocals of the pivots and of the gain's power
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
            pivot_fail  <= 7'd0;
        end else begin
            if (start) begin
                recip_valid <= 8'd0;
                power_valid <= 1'b0;
                pivot_fail  <= 7'd0;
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

    assign singular = pivot_fail[0] || pivot_fail[1] || (!filter && pivot_fail[2]);

    // Tap and delay results
    // The solution word is registered once on its way to the results.
    logic signed [23:0] solution_re, solution_im;
    logic signed [23:0] store_re, store_im;
    logic               store_valid;
    logic [2:0]         store_row;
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

    assign tau_negated = -25'(store_re);
    assign tau_raw     = 21'((tau_negated + 25'sd7 + 25'($signed({1'b0, tau_negated[4]}))) >>> 4);

    // A filter solve, and an alignment solve whose h1 pivot failed, leave the
    // delay step at zero, which counts as small.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            new_taps   <= '0;
            tau_step   <= 26'd0;
            freq_step  <= 32'd0;
            step_small <= 1'b0;
            freq_small <= 1'b0;
        end else begin
            if (start) begin
                new_taps   <= '0;
                tau_step   <= 26'd0;
                step_small <= 1'b1;
            end
            if (store_valid) begin
                // Constant slices per tap: a variable part-select here was read differently by the synthesis front end
                for (int tap = 0; tap < 6; tap++) begin
                    if (store_row == tap_source(filter, tap)) begin
                        new_taps[32 * tap +: 16]      <= to_tap(store_re);
                        new_taps[32 * tap + 16 +: 16] <= to_tap(store_im);
                    end
                end
                if (!filter && store_row == 3'd2 && !pivot_fail[0]) begin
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
                freq_small <= (w_re < 24'sd65536) && (w_re > -24'sd65536);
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
