// Complex multiply-accumulate lane. In a MAC pass the lane takes its own job from the operand bus,
// sums conj(p(n)) q(n) over each 256-sample segment and hands every segment to the dump. In filter and
// output passes it multiplies its taps by their window elements and adds the two phases of a sample into
// one partial sum. The multiply takes two cycles (Booth rows reduced to carry-save form, then the
// carry-propagate add) and the accumulate with clear is a single-cycle loop.

module orxeq_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 op_valid,
  input  logic [1:0]           op_kind,
  input  logic                 op_phase,
  input  logic [9:0]           op_index,
  input  logic                 op_inside,
  input  logic [LANES*6-1:0]   op_jobs,
  input  logic [31:0]          op_xd,
  input  logic [31:0]          op_deriv,
  input  logic [31:0]          op_weighted,
  input  logic [17*32-1:0]     op_window,
  input  logic [6*32-1:0]      taps,

  output logic                 seg_valid,
  output logic [5:0]           seg_job,
  output logic [1:0]           seg_index,
  output logic [39:0]          seg_re,
  output logic [39:0]          seg_im,

  output logic                 part_valid,
  output logic [9:0]           part_index,
  output logic [1:0]           part_kind,
  output logic [35:0]          part_re,
  output logic [35:0]          part_im,
  output logic [31:0]          part_xd,
  output logic                 part_inside
);

  localparam int JOBS = 60;
  localparam int SOURCES = 22;
  localparam int SOURCE_XD = 17;
  localparam int SOURCE_DERIV = 18;
  localparam int SOURCE_WEIGHTED = 19;
  localparam int SOURCE_TAP = 20;
  localparam logic [1:0] KIND_MAC = 2'd0;
  localparam logic [1:0] KIND_FILTER = 2'd1;
  localparam logic [1:0] KIND_OUTPUT = 2'd2;

  // Job table

  function automatic int phi_source(int unknown);
    if (unknown < 6) begin
      return 9 - unknown % 3;
    end
    if (unknown == 6) begin
      return SOURCE_DERIV;
    end
    return SOURCE_WEIGHTED;
  endfunction

  function automatic bit phi_conj(int unknown);
    return unknown >= 3 && unknown < 6;
  endfunction

  function automatic int system_row(int job);
    int entry;
    entry = job - 16;
    for (int row = 0; row < 8; row++) begin
      if (entry < 8 - row) begin
        return row;
      end
      entry -= 8 - row;
    end
    return 7;
  endfunction

  function automatic int system_column(int job);
    int entry;
    entry = job - 16;
    for (int row = 0; row < 8; row++) begin
      if (entry < 8 - row) begin
        return row + entry;
      end
      entry -= 8 - row;
    end
    return 7;
  endfunction

  function automatic int a_source(int job);
    if (job < 16) begin
      return SOURCE_XD;
    end
    if (job < 52) begin
      return phi_source(system_row(job));
    end
    return phi_source(job - 52);
  endfunction

  // The lane multiplies conj(p) by q, so a conjugated Phi on the p side needs no negation.
  function automatic bit a_conj(int job);
    if (job < 16) begin
      return 1'b1;
    end
    if (job < 52) begin
      return !phi_conj(system_row(job));
    end
    return !phi_conj(job - 52);
  endfunction

  function automatic int b_source(int job);
    if (job < 16) begin
      return job;
    end
    if (job < 52) begin
      return phi_source(system_column(job));
    end
    return SOURCE_XD;
  endfunction

  function automatic bit b_conj(int job);
    if (job >= 16 && job < 52) begin
      return phi_conj(system_column(job));
    end
    return 1'b0;
  endfunction

  function automatic int filter_tap(int phase);
    return phase * LANES + LANE;
  endfunction

  function automatic logic [SOURCES-1:0] sources_used();
    logic [SOURCES-1:0] used;
    used = '0;
    for (int job = LANE; job < JOBS; job += LANES) begin
      used[a_source(job)] = 1'b1;
      used[b_source(job)] = 1'b1;
    end
    for (int phase = 0; phase < 2; phase++) begin
      if (filter_tap(phase) < 6) begin
        used[SOURCE_TAP + phase] = 1'b1;
        used[9 - filter_tap(phase) % 3] = 1'b1;
      end
    end
    return used;
  endfunction

  localparam logic [SOURCES-1:0] SOURCE_USED = sources_used();

  function automatic logic [15:0] negate(logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7fff;
    end
    return -value;
  endfunction

  localparam int ROWS = 19;

  function automatic int rows_after(int rows);
    return rows / 3 * 2 + rows % 3;
  endfunction

  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // Each Booth row is stored as {~sign, low 16 bits}. The -2^16 that this leaves out of every row is
  // added back once, as one constant for all 16 rows of a part.
  function automatic logic [32:0] sign_constant();
    logic [32:0] total;
    total = '0;
    for (int row = 0; row < 16; row++) begin
      total = total - (33'd1 << (16 + 2 * (row % 8)));
    end
    return total;
  endfunction

  localparam logic [32:0] SIGN_CONSTANT = sign_constant();

  // Radix-4 Booth rows of x * y (negated when subtract is set), shifted into place, and the row
  // negation bits collected in one word.
  function automatic logic [8*33+32:0] booth_rows(logic [15:0] x, logic [15:0] y, logic subtract);
    logic [8*33+32:0] rows;
    logic [16:0]      selected;
    logic [16:0]      row;
    logic [32:0]      negations;
    logic             low;
    logic             one;
    logic             two;
    logic             negative;
    negations = '0;
    rows = '0;
    for (int digit = 0; digit < 8; digit++) begin
      low = digit == 0 ? 1'b0 : y[2*digit-1];
      one = y[2*digit] ^ low;
      two = (y[2*digit+1] && !y[2*digit] && !low) || (!y[2*digit+1] && y[2*digit] && low);
      negative = y[2*digit+1] ^ subtract;
      selected = one ? {x[15], x} : (two ? {x, 1'b0} : 17'd0);
      row = selected ^ {17{negative}};
      rows[digit*33 +: 33] = 33'({!row[16], row[15:0]}) << (2 * digit);
      negations[2*digit] = negative;
    end
    rows[8*33 +: 33] = negations;
    return rows;
  endfunction

  // Wallace tree of word-wide carry-save adders, down to a sum and a carry word.
  function automatic logic [65:0] compress(logic [19*33-1:0] rows_in);
    logic [32:0] rows [ROWS];
    logic [32:0] next [ROWS];
    for (int row = 0; row < ROWS; row++) begin
      rows[row] = rows_in[row*33 +: 33];
    end
    for (int level = 0; level < LEVELS; level++) begin
      next = rows;
      for (int group = 0; group < rows_at(level) / 3; group++) begin
        next[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
        next[2*group+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2]) | (rows[3*group+1] & rows[3*group+2])) << 1;
      end
      for (int rest = 0; rest < rows_at(level) % 3; rest++) begin
        next[rows_at(level) / 3 * 2 + rest] = rows[rows_at(level) / 3 * 3 + rest];
      end
      rows = next;
    end
    return {rows[1], rows[0]};
  endfunction

  // Job decode

  // Other lanes' jobs and the bus fields that no job of this lane reads are left unconnected.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]               job_in;
  logic [SOURCE_TAP*32-1:0] bus_words;
  logic [LANES*6-1:0]       jobs_all;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     job_match;
  logic                     in_active;
  logic [SOURCES-1:0]       a_select;
  logic [SOURCES-1:0]       b_select;
  logic                     a_conj_in;
  logic                     b_conj_in;

  assign jobs_all = op_jobs;
  assign job_in = jobs_all[LANE*6 +: 6];
  assign bus_words = {op_weighted, op_deriv, op_xd, op_window};

  // Only the jobs that the schedule gives this lane are decoded. Any other job number leaves it idle.
  always_comb begin
    job_match = 1'b0;
    a_select = '0;
    b_select = '0;
    a_conj_in = 1'b0;
    b_conj_in = 1'b0;
    if (op_kind == KIND_MAC) begin
      for (int job = LANE; job < JOBS; job += LANES) begin
        if (job_in == 6'(job)) begin
          job_match = 1'b1;
          a_select[a_source(job)] = 1'b1;
          b_select[b_source(job)] = 1'b1;
          a_conj_in = a_conj(job);
          b_conj_in = b_conj(job);
        end
      end
    end else begin
      for (int phase = 0; phase < 2; phase++) begin
        if (op_phase == 1'(phase) && filter_tap(phase) < 6) begin
          a_select[SOURCE_TAP + phase] = 1'b1;
          b_select[9 - filter_tap(phase) % 3] = 1'b1;
          b_conj_in = filter_tap(phase) >= 3;
        end
      end
    end
  end

  // Every lane takes part in a filter or output sample, even with no tap in one phase, so that all
  // partials of a sample leave the lanes in the same cycle.
  assign in_active = op_valid && (op_kind == KIND_MAC ? job_match : (op_kind == KIND_FILTER || op_kind == KIND_OUTPUT));

  // Operand select

  logic [31:0] source_word [SOURCES];
  logic [31:0] a_word;
  logic [31:0] b_word;

  for (genvar source = 0; source < SOURCE_TAP; source++) begin : g_source
    assign source_word[source] = bus_words[source*32 +: 32];
  end

  // Taps are stable for a whole pass and are read straight from the port.
  for (genvar phase = 0; phase < 2; phase++) begin : g_tap
    if (filter_tap(phase) < 6) begin : g_used
      assign source_word[SOURCE_TAP + phase] = taps[filter_tap(phase)*32 +: 32];
    end else begin : g_unused
      assign source_word[SOURCE_TAP + phase] = '0;
    end
  end

  always_comb begin
    a_word = '0;
    b_word = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (SOURCE_USED[source]) begin
        a_word = a_word | (source_word[source] & {32{a_select[source]}});
        b_word = b_word | (source_word[source] & {32{b_select[source]}});
      end
    end
  end

  // Clock gate

  logic gclk;
  logic lane_busy;
  logic s0_valid;
  logic s1_valid;
  logic s2_valid;

  assign lane_busy = in_active || s0_valid || s1_valid || s2_valid || seg_valid || part_valid;

  orxeq_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (lane_busy),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (gclk)
  );

  // Operand register

  logic [1:0]  s0_kind;
  logic [9:0]  s0_index;
  logic [5:0]  s0_job;
  logic        s0_inside;
  logic        s0_keep;
  logic        s0_clear;
  logic        s0_last;
  logic [31:0] s0_xd;
  logic [15:0] s0_a_re;
  logic [15:0] s0_a_im;
  logic [15:0] s0_b_re;
  logic [15:0] s0_b_im;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_active;
    end
  end

  always_ff @(posedge gclk) begin
    s0_kind <= op_kind;
    s0_index <= op_index;
    s0_job <= job_in;
    s0_inside <= op_inside;
    s0_keep <= op_kind != KIND_MAC || op_inside || job_in < 6'd16;
    s0_clear <= op_kind == KIND_MAC ? op_index[7:0] == 8'd0 : !op_phase;
    s0_last <= op_kind == KIND_MAC ? op_index[7:0] == 8'd255 : op_phase;
    s0_xd <= op_xd;
    s0_a_re <= a_word[15:0];
    s0_a_im <= a_conj_in ? negate(a_word[31:16]) : a_word[31:16];
    s0_b_re <= b_word[15:0];
    s0_b_im <= b_conj_in ? negate(b_word[31:16]) : b_word[31:16];
  end

  // Partial products, reduced to carry-save form

  logic [19*33-1:0] rows_re;
  logic [19*33-1:0] rows_im;
  logic [65:0]      compressed_re;
  logic [65:0]      compressed_im;

  assign rows_re = {SIGN_CONSTANT, booth_rows(s0_a_im, s0_b_im, 1'b1), booth_rows(s0_a_re, s0_b_re, 1'b0)};
  assign rows_im = {SIGN_CONSTANT, booth_rows(s0_a_im, s0_b_re, 1'b0), booth_rows(s0_a_re, s0_b_im, 1'b0)};

  assign compressed_re = compress(rows_re);
  assign compressed_im = compress(rows_im);

  logic [1:0]  s1_kind;
  logic [9:0]  s1_index;
  logic [5:0]  s1_job;
  logic        s1_inside;
  logic        s1_keep;
  logic        s1_clear;
  logic        s1_last;
  logic [31:0] s1_xd;
  logic [65:0] s1_re;
  logic [65:0] s1_im;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s1_kind <= s0_kind;
    s1_index <= s0_index;
    s1_job <= s0_job;
    s1_inside <= s0_inside;
    s1_keep <= s0_keep;
    s1_clear <= s0_clear;
    s1_last <= s0_last;
    s1_xd <= s0_xd;
    s1_re <= compressed_re;
    s1_im <= compressed_im;
  end

  // Carry-propagate add

  logic [1:0]         s2_kind;
  logic [9:0]         s2_index;
  logic [5:0]         s2_job;
  logic               s2_inside;
  logic               s2_clear;
  logic               s2_last;
  logic [31:0]        s2_xd;
  logic signed [32:0] s2_product_re;
  logic signed [32:0] s2_product_im;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // An empty slot enters the accumulator as zero without a clear, so the sum holds. A system job's slot
  // outside the valid window does the same but still clears and ends its segment.
  always_ff @(posedge gclk) begin
    s2_kind <= s1_kind;
    s2_index <= s1_index;
    s2_job <= s1_job;
    s2_inside <= s1_inside;
    s2_clear <= s1_valid && s1_clear;
    s2_last <= s1_last;
    s2_xd <= s1_xd;
    s2_product_re <= s1_valid && s1_keep ? s1_re[65:33] + s1_re[32:0] : 33'sd0;
    s2_product_im <= s1_valid && s1_keep ? s1_im[65:33] + s1_im[32:0] : 33'sd0;
  end

  // Accumulate with clear

  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic signed [39:0] acc_base_re;
  logic signed [39:0] acc_base_im;
  logic [1:0]         out_kind;
  logic [9:0]         out_index;
  logic [5:0]         out_job;
  logic [31:0]        out_xd;
  logic               out_inside;

  assign acc_base_re = s2_clear ? 40'sd0 : acc_re;
  assign acc_base_im = s2_clear ? 40'sd0 : acc_im;

  always_ff @(posedge gclk) begin
    acc_re <= acc_base_re + 40'(s2_product_re);
    acc_im <= acc_base_im + 40'(s2_product_im);
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      seg_valid <= s2_valid && s2_last && s2_kind == KIND_MAC;
      part_valid <= s2_valid && s2_last && s2_kind != KIND_MAC;
    end
  end

  always_ff @(posedge gclk) begin
    out_kind <= s2_kind;
    out_index <= s2_index;
    out_job <= s2_job;
    out_xd <= s2_xd;
    out_inside <= s2_inside;
  end

  // Outputs

  assign seg_job = out_job;
  assign seg_index = out_index[9:8];
  assign seg_re = acc_re;
  assign seg_im = acc_im;

  assign part_index = out_index;
  assign part_kind = out_kind;
  assign part_re = acc_re[35:0];
  assign part_im = acc_im[35:0];
  assign part_xd = out_xd;
  assign part_inside = out_inside;

endmodule
