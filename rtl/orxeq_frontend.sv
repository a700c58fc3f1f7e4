// Front end: reads the capture pair and streams the operand bus to the lanes.
// Each step takes one observation sample through the NCO derotation into a 17-sample window
// and one reference sample into the Farrow nodes, and sends one slot (MAC pass) or two slots
// (filter and output pass) for sample n. The observation runs eight steps ahead of n, and the
// next pass may start its observation while the last eight samples of the previous one drain.
// The wide products are summed in carry-save form in one stage and added in the next.
module orxeq_frontend #(
    parameter int LANES = 3
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 pass_start,
    output logic                 pass_ready,
    input  logic [1:0]           pass_kind,
    input  logic [LANES*6-1:0]   pass_jobs,
    /* verilator lint_off UNUSEDSIGNAL */
    // The bank multiplexer in the top selects the pair, so the front end does not use it.
    input  logic                 pass_pair,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [25:0]          pass_tau,
    input  logic [31:0]          pass_freq,

    output logic                 ref_rd_en,
    output logic [7:0]           ref_rd_addr,
    input  logic [127:0]         ref_rd_data,
    output logic                 obs_rd_en,
    output logic [7:0]           obs_rd_addr,
    input  logic [127:0]         obs_rd_data,

    input  logic                 out_pop,

    output logic                 op_valid,
    output logic [1:0]           op_kind,
    output logic                 op_phase,
    output logic [9:0]           op_index,
    output logic                 op_inside,
    output logic [LANES*6-1:0]   op_jobs,
    output logic [31:0]          op_xd,
    output logic [31:0]          op_deriv,
    output logic [31:0]          op_weighted,
    output logic [17*32-1:0]     op_window
);

  localparam logic [1:0] KIND_MAC    = 2'd0;
  localparam logic [1:0] KIND_OUTPUT = 2'd2;
  localparam int         CREDITS     = 16;

  // pending pass request
  logic                 pending_valid;
  logic [1:0]           pending_kind;
  logic [LANES*6-1:0]   pending_jobs;
  logic [25:0]          pending_tau;
  logic [31:0]          pending_freq;

  logic [1:0] obs_state;
  logic       arm;

  localparam logic [1:0] OBS_IDLE  = 2'd0;
  localparam logic [1:0] OBS_ARMED = 2'd1;
  localparam logic [1:0] OBS_RUN   = 2'd2;

  assign pass_ready = !pending_valid;
  assign arm        = pending_valid && obs_state == OBS_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (pass_start && !pending_valid) begin
      pending_valid <= 1'b1;
    end else if (arm) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start && !pending_valid) begin
      pending_kind <= pass_kind;
      pending_jobs <= pass_jobs;
      pending_tau  <= pass_tau;
      pending_freq <= pass_freq;
    end
  end

  // pass context, loaded when the observation arms
  logic signed [9:0]  context_delay;
  logic [15:0]        context_mu;
  logic [1:0]         context_kind;
  logic [LANES*6-1:0] context_jobs;

  always_ff @(posedge clk) begin
    if (arm) begin
      context_delay <= signed'(pending_tau[25:16]);
      context_mu    <= pending_tau[15:0];
      context_kind  <= pending_kind;
      context_jobs  <= pending_jobs;
    end
  end

  // mu/6 = rhe(87381 mu, 16), formed as sum of mu 4^k for k = 0..8 and a rounding step.
  // It is ready ten cycles after arm, well before the first slot of the pass needs it.
  logic [33:0] sixth_accumulator;
  logic [3:0]  sixth_count;
  logic [16:0] context_sixth;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sixth_count <= '0;
    end else if (arm) begin
      sixth_count <= 4'd10;
    end else if (sixth_count != 4'd0) begin
      sixth_count <= sixth_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      sixth_accumulator <= '0;
    end else if (sixth_count == 4'd1) begin
      sixth_accumulator <= sixth_accumulator + 34'd32768;
    end else if (sixth_count != 4'd0) begin
      sixth_accumulator <= {sixth_accumulator[31:0], 2'b00} + 34'(context_mu);
    end
  end

  // The sum is rounded half up, and a tie drops back to even by clearing the last bit.
  assign context_sixth = {sixth_accumulator[32:17], sixth_accumulator[16] & (|sixth_accumulator[15:0])};

  // step control
  logic               second_slot;
  logic               ref_active;
  logic signed [10:0] ref_index;
  logic signed [11:0] ref_sample;
  logic [1:0]         ref_kind;
  logic [9:0]         obs_index;
  logic               obs_loaded;
  logic [7:0]         obs_loaded_word;
  logic               ref_loaded;
  logic [7:0]         ref_loaded_word;
  logic [4:0]         in_flight;

  logic               first_allowed;
  logic               obs_moves;
  logic               lead_start;
  logic               ref_moves;
  logic               slot_due;
  logic               credit_ok;
  logic               step;
  logic               obs_step;
  logic               ref_step;
  logic               ref_last;
  logic signed [11:0] context_first;
  logic signed [11:0] ref_sample_now;

  // The first observation step of a pass waits until the running reference has at most five
  // samples left, so that its lead steps start after the last one.
  assign first_allowed = !ref_active || ref_index >= 11'sd1019;
  assign obs_moves     = obs_state == OBS_RUN
                      || (obs_state == OBS_ARMED && obs_loaded && first_allowed);
  assign lead_start    = obs_state == OBS_RUN && obs_index == 10'd5;
  assign ref_moves     = ref_active || lead_start;
  assign slot_due      = ref_active && !ref_index[10];
  assign credit_ok     = !(slot_due && ref_kind == KIND_OUTPUT && in_flight == 5'(CREDITS));
  assign step          = !second_slot && (ref_moves || obs_moves) && credit_ok;
  assign obs_step      = step && obs_moves;
  assign ref_step      = step && ref_moves;
  assign ref_last      = ref_active && ref_index == 11'sd1023;
  assign context_first = -12'(context_delay) - 12'sd2;
  assign ref_sample_now = ref_active ? ref_sample : context_first;

  // observation cursor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_state <= OBS_IDLE;
      obs_index <= '0;
    end else if (arm) begin
      obs_state <= OBS_ARMED;
      obs_index <= '0;
    end else if (obs_step) begin
      obs_state <= obs_index == 10'd1023 ? OBS_IDLE : OBS_RUN;
      obs_index <= obs_index + 10'd1;
    end
  end

  // reference cursor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_active <= 1'b0;
      ref_index  <= '0;
      ref_sample <= '0;
      ref_kind   <= KIND_MAC;
    end else if (ref_step) begin
      ref_active <= !ref_last;
      ref_index  <= ref_active ? ref_index + 11'sd1 : -11'sd2;
      ref_sample <= ref_sample_now + 12'sd1;
      if (!ref_active) begin
        ref_kind <= context_kind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_slot <= 1'b0;
    end else begin
      second_slot <= ref_step && slot_due && ref_kind != KIND_MAC;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight
                 + 5'(step && slot_due && ref_kind == KIND_OUTPUT)
                 - 5'(out_pop);
    end
  end

  // bank reads
  logic               obs_wanted;
  logic [9:0]         obs_next;
  logic               ref_next_active;
  logic signed [11:0] ref_next;
  logic signed [11:0] ref_wanted;
  logic               ref_wanted_inside;
  logic [7:0]         ref_wanted_word;

  assign obs_wanted = obs_state == OBS_ARMED
                   || (obs_state == OBS_RUN && !(obs_step && obs_index == 10'd1023));
  assign obs_next   = obs_index + 10'(obs_step);
  assign obs_rd_addr = 8'(obs_next >> 2);
  assign obs_rd_en   = obs_wanted && !(obs_loaded && obs_loaded_word == obs_rd_addr);

  assign ref_next_active = ref_step ? !ref_last : ref_active;
  assign ref_next        = ref_sample_now + 12'(ref_step);
  assign ref_wanted      = ref_next_active ? ref_next : context_first;
  assign ref_wanted_inside = ref_wanted >= 12'sd0 && ref_wanted <= 12'sd1023;
  assign ref_wanted_word   = 8'(ref_wanted >>> 2);
  assign ref_rd_en         = ref_wanted_inside && !(ref_loaded && ref_loaded_word == ref_wanted_word);
  assign ref_rd_addr       = ref_wanted_word;

  // A new pass context forgets the loaded words because the top may have switched the pair.
  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      obs_loaded <= 1'b0;
      ref_loaded <= 1'b0;
    end else begin
      if (obs_rd_en) begin
        obs_loaded <= 1'b1;
      end
      if (ref_rd_en) begin
        ref_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (obs_rd_en) begin
      obs_loaded_word <= obs_rd_addr;
    end
    if (ref_rd_en) begin
      ref_loaded_word <= ref_rd_addr;
    end
  end

  // sample selection
  logic [31:0] obs_word_sample;
  logic [31:0] ref_word_sample;
  logic [31:0] ref_sample_value;

  assign obs_word_sample  = obs_rd_data[32*obs_index[1:0] +: 32];
  assign ref_word_sample  = ref_rd_data[32*ref_sample_now[1:0] +: 32];
  assign ref_sample_value = ref_sample_now[11:10] == 2'b00 ? ref_word_sample : 32'd0;

  // slot pipeline, stages 1 to 8
  localparam int LAST = 8;

  logic [LAST:1] slot_valid;
  logic [LAST:1] slot_first;
  logic [LAST:1] slot_phase;
  logic [9:0]    slot_index [1:LAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_first <= '0;
    end else begin
      slot_valid <= {slot_valid[LAST-1:1], (ref_step && slot_due) || second_slot};
      slot_first <= {slot_first[LAST-1:1], ref_step && slot_due && ref_index == 11'sd0};
    end
  end

  always_ff @(posedge clk) begin
    slot_phase <= {slot_phase[LAST-1:1], second_slot};
    if (ref_step) begin
      slot_index[1] <= ref_index[9:0];
    end
    for (int stage = 2; stage <= LAST; stage++) begin
      slot_index[stage] <= slot_index[stage - 1];
    end
  end

  // reference nodes
  logic signed [15:0] node_real [4];
  logic signed [15:0] node_imag [4];

  always_ff @(posedge clk) begin
    if (ref_step) begin
      for (int k = 0; k < 3; k++) begin
        node_real[k] <= node_real[k + 1];
        node_imag[k] <= node_imag[k + 1];
      end
      node_real[3] <= signed'(ref_sample_value[15:0]);
      node_imag[3] <= signed'(ref_sample_value[31:16]);
    end
  end

  // Radix-4 Booth digit {negative, two, one} from multiplier bits 2k+1, 2k and 2k-1
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    return {bits[2] & ~(bits[1] & bits[0]),
            (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]),
            bits[1] ^ bits[0]};
  endfunction

  // Nine digits of an unsigned multiplier, as {negative, two, one} vectors
  function automatic logic [26:0] booth_digits(input logic [16:0] value);
    logic [18:0] bits;
    logic [2:0]  digit_code;
    logic [26:0] digits;
    bits = {1'b0, value, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      digit_code         = booth_digit(bits[2 * digit +: 3]);
      digits[digit]      = digit_code[0];
      digits[9 + digit]  = digit_code[1];
      digits[18 + digit] = digit_code[2];
    end
    return digits;
  endfunction

  // Per-pass multipliers of the Farrow stages, taken when the first slot of a pass reaches the
  // stage before the multiply, so slots of the previous pass keep their own values.
  logic [26:0] mu_digits_first;
  logic [26:0] mu_digits_second;
  logic [15:0] mu_second;
  logic [26:0] sixth_digits;
  logic [16:0] sixth;

  always_ff @(posedge clk) begin
    if (slot_first[1]) begin
      mu_digits_first <= booth_digits(17'(context_mu));
    end
    if (slot_first[3]) begin
      mu_digits_second <= booth_digits(17'(context_mu));
      mu_second        <= context_mu;
    end
    if (slot_first[5]) begin
      sixth_digits <= booth_digits(context_sixth);
      sixth        <= context_sixth;
    end
  end

  logic signed [15:0] aligned_real;
  logic signed [15:0] aligned_imag;
  logic signed [15:0] derivative_real;
  logic signed [15:0] derivative_imag;

  orxeq_farrow u_farrow_real (
      .clk             (clk),
      .mu_digits_first (mu_digits_first),
      .mu_digits_second(mu_digits_second),
      .mu_second       (mu_second),
      .sixth_digits    (sixth_digits),
      .sixth           (sixth),
      .before2         (node_real[0]),
      .before1         (node_real[1]),
      .centre          (node_real[2]),
      .after1          (node_real[3]),
      .aligned         (aligned_real),
      .derivative      (derivative_real)
  );

  orxeq_farrow u_farrow_imag (
      .clk             (clk),
      .mu_digits_first (mu_digits_first),
      .mu_digits_second(mu_digits_second),
      .mu_second       (mu_second),
      .sixth_digits    (sixth_digits),
      .sixth           (sixth),
      .before2         (node_imag[0]),
      .before1         (node_imag[1]),
      .centre          (node_imag[2]),
      .after1          (node_imag[3]),
      .aligned         (aligned_imag),
      .derivative      (derivative_imag)
  );

  // derotation
  logic [14:0] sine_magnitude;
  logic        sine_negative;
  logic [14:0] cosine_magnitude;
  logic        cosine_negative;

  orxeq_nco u_nco (
      .clk             (clk),
      .rst_n           (rst_n),
      .start           (arm),
      .advance         (obs_step),
      .freq            (pending_freq),
      .sine_magnitude  (sine_magnitude),
      .sine_negative   (sine_negative),
      .cosine_magnitude(cosine_magnitude),
      .cosine_negative (cosine_negative)
  );

  logic signed [15:0] obs_real;
  logic signed [15:0] obs_imag;
  logic [LAST:1]      shift;
  logic [LAST:1]      restart;

  // Idle steps push a zero into the window, which keeps it aligned across passes.
  always_ff @(posedge clk) begin
    obs_real <= obs_step ? signed'(obs_word_sample[15:0]) : 16'sd0;
    obs_imag <= obs_step ? signed'(obs_word_sample[31:16]) : 16'sd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift   <= '0;
      restart <= '0;
    end else begin
      shift   <= {shift[LAST-1:1], step};
      restart <= {restart[LAST-1:1], obs_step && obs_state == OBS_RUN && obs_index == 10'd7};
    end
  end

  // Booth digits {negative, two, one} of a signed table value. The sign only turns the
  // non-zero digits around, so the table stays a magnitude.
  function automatic logic [23:0] table_digits(input logic [14:0] magnitude, input logic negative);
    logic [16:0] bits;
    logic [2:0]  digit_code;
    logic [23:0] digits;
    bits = {1'b0, magnitude, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      digit_code         = booth_digit(bits[2 * digit +: 3]);
      digits[digit]      = digit_code[0];
      digits[8 + digit]  = digit_code[1];
      digits[16 + digit] = digit_code[2] ^ (negative & (digit_code[1] | digit_code[0]));
    end
    return digits;
  endfunction

  // Eight Booth rows of a sample per table value, two products per part. Every row carries its
  // sign as {~s, ...}. The negative flag of digit k sits in the free low bits of row k+1, and
  // those of the top digits go into the constant row.
  localparam logic [31:0] ROTATE_OFFSET = 32'(-(64'd21845 << 17));

  function automatic logic [16:0][31:0] rotate_rows(input logic signed [15:0] first,
                                                    input logic [23:0] first_digits,
                                                    input logic signed [15:0] second,
                                                    input logic [23:0] second_digits);
    logic [16:0][31:0] rows;
    logic [16:0]       chosen;
    logic [16:0]       term;
    logic              first_top;
    logic              second_top;
    for (int digit = 0; digit < 8; digit++) begin
      chosen      = ({17{first_digits[digit]}} & {first[15], first})
                  | ({17{first_digits[8 + digit]}} & {first, 1'b0});
      term        = chosen ^ {17{first_digits[16 + digit]}};
      rows[digit] = 32'({~term[16], term[15:0]}) << (2 * digit);
      chosen      = ({17{second_digits[digit]}} & {second[15], second})
                  | ({17{second_digits[8 + digit]}} & {second, 1'b0});
      term        = chosen ^ {17{second_digits[16 + digit]}};
      rows[8 + digit] = 32'({~term[16], term[15:0]}) << (2 * digit);
      if (digit > 0) begin
        rows[digit]     = rows[digit] | (32'(first_digits[15 + digit]) << (2 * digit - 2));
        rows[8 + digit] = rows[8 + digit] | (32'(second_digits[15 + digit]) << (2 * digit - 2));
      end
    end
    // Half an LSB of the result (2^14) and both top flags make 1 to 3 units of 2^14.
    first_top  = first_digits[23];
    second_top = second_digits[23];
    rows[16] = ROTATE_OFFSET | {16'd0, first_top | second_top, ~(first_top ^ second_top), 14'd0};
    return rows;
  endfunction

  // Carry-save tree of 17 rows, 3:2 compressors in six levels
  localparam int LEVELS = 6;
  localparam int HEIGHT [LEVELS + 1] = '{17, 12, 8, 6, 4, 3, 2};

  function automatic logic [1:0][31:0] compress(input logic [16:0][31:0] rows);
    logic [16:0][31:0] level_in;
    logic [16:0][31:0] level_out;
    level_in = rows;
    for (int level = 0; level < LEVELS; level++) begin
      level_out = '0;
      for (int group = 0; group < 5; group++) begin
        if (group < HEIGHT[level] / 3) begin
          level_out[2 * group] = level_in[3 * group] ^ level_in[3 * group + 1] ^ level_in[3 * group + 2];
          level_out[2 * group + 1] = {(level_in[3 * group][30:0] & level_in[3 * group + 1][30:0])
                                    | (level_in[3 * group][30:0] & level_in[3 * group + 2][30:0])
                                    | (level_in[3 * group + 1][30:0] & level_in[3 * group + 2][30:0]), 1'b0};
        end
      end
      for (int row = 0; row < 17; row++) begin
        if (row >= 3 * (HEIGHT[level] / 3) && row < HEIGHT[level]) begin
          level_out[row - HEIGHT[level] / 3] = level_in[row];
        end
      end
      level_in = level_out;
    end
    return level_in[1:0];
  endfunction

  // z_real = y_real cos + y_imag sin, z_imag = y_imag cos - y_real sin, plus half an LSB
  logic [23:0]      cosine_digits;
  logic [23:0]      sine_digits;
  logic [23:0]      minus_sine_digits;
  logic [1:0][31:0] rotated_real_pair;
  logic [1:0][31:0] rotated_imag_pair;

  assign cosine_digits     = table_digits(cosine_magnitude, cosine_negative);
  assign sine_digits       = table_digits(sine_magnitude, sine_negative);
  assign minus_sine_digits = table_digits(sine_magnitude, !sine_negative);

  always_ff @(posedge clk) begin
    rotated_real_pair <= compress(rotate_rows(obs_real, cosine_digits, obs_imag, sine_digits));
    rotated_imag_pair <= compress(rotate_rows(obs_imag, cosine_digits, obs_real, minus_sine_digits));
  end

  // Full-scale inputs keep each sum below 2^31, so 32 bits hold it exactly. The sum already
  // holds half an LSB, so a tie is an all-zero remainder and drops back to even.
  logic [31:0] rotated_real;
  logic [31:0] rotated_imag;

  assign rotated_real = rotated_real_pair[0] + rotated_real_pair[1];
  assign rotated_imag = rotated_imag_pair[0] + rotated_imag_pair[1];

  function automatic logic [15:0] round_rotated(input logic [31:0] value);
    logic signed [16:0] rounded;
    rounded = {value[31:16], value[15] & (|value[14:0])};
    if (rounded > 17'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -17'sd32767) begin
      return 16'h8001;
    end else begin
      return rounded[15:0];
    end
  endfunction

  // z delay, stages 3 to 8, to meet the Farrow output
  logic [31:0] z_delay [3:LAST];

  always_ff @(posedge clk) begin
    z_delay[3] <= {round_rotated(rotated_imag), round_rotated(rotated_real)};
    for (int stage = 4; stage <= LAST; stage++) begin
      z_delay[stage] <= z_delay[stage - 1];
    end
  end

  // window z(n-8) .. z(n+8)
  logic [31:0] window [17];

  always_ff @(posedge clk) begin
    if (shift[LAST]) begin
      for (int position = 0; position < 16; position++) begin
        window[position] <= window[position + 1];
      end
      window[16] <= z_delay[LAST];
    end
  end

  // Weighted sample, formed while z(n) moves from position 9 to 8. The index of position 9
  // restarts at 0 when sample 7 of a pass enters the top and otherwise counts on by one. The
  // weight n - 512 is kept as its Booth digits.
  logic [9:0]  position_index;
  logic [9:0]  position_next;
  logic [10:0] weight_bits;
  logic [2:0]  weight_code [5];
  logic [14:0] weight_next;
  logic [14:0] weight_digits;

  assign position_next = restart[LAST] ? 10'd0 : position_index + 10'd1;
  assign weight_bits   = {~position_next[9], position_next[8:0], 1'b0};

  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      weight_code[digit]     = booth_digit(weight_bits[2 * digit +: 3]);
      weight_next[digit]      = weight_code[digit][0];
      weight_next[5 + digit]  = weight_code[digit][1];
      weight_next[10 + digit] = weight_code[digit][2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_index <= '0;
      weight_digits  <= {5'b10000, 5'b10000, 5'b00000};
    end else if (shift[LAST]) begin
      position_index <= position_next;
      weight_digits  <= weight_next;
    end
  end

  // (n - 512) z / 1024 with half an LSB added, in five Booth rows. |(n - 512) z / 1024| stays
  // within 16384, so no saturation is needed.
  function automatic logic [15:0] weigh(input logic signed [15:0] sample, input logic [14:0] digits);
    logic [25:0] total;
    logic [16:0] chosen;
    logic [16:0] term;
    total = 26'(-(64'd341 << 16)) + 26'd512;
    for (int digit = 0; digit < 5; digit++) begin
      chosen = ({17{digits[digit]}} & {sample[15], sample})
             | ({17{digits[5 + digit]}} & {sample, 1'b0});
      term   = chosen ^ {17{digits[10 + digit]}};
      total  = total + (26'({~term[16], term[15:0]}) << (2 * digit))
                     + (26'(digits[10 + digit]) << (2 * digit));
    end
    return {total[25:11], total[10] & (|total[9:0])};
  endfunction

  logic signed [15:0] weighted_real;
  logic signed [15:0] weighted_imag;

  always_ff @(posedge clk) begin
    if (shift[LAST]) begin
      weighted_real <= weigh(window[9][15:0], weight_digits);
      weighted_imag <= weigh(window[9][31:16], weight_digits);
    end
  end

  // Valid window bounds, max(1, D + 2) and min(1022, D + 1022), taken one stage before the first slot of a
  // pass reaches the bus, like the Farrow's per-pass multipliers.
  logic [9:0] window_first;
  logic [9:0] window_last;

  always_ff @(posedge clk) begin
    if (slot_first[LAST - 1]) begin
      window_first <= context_delay >= -10'sd1 ? 10'(11'(context_delay) + 11'sd2) : 10'd1;
      window_last  <= context_delay <= 10'sd0 ? 10'(11'(context_delay) + 11'sd1022) : 10'd1022;
    end
  end

  // operand bus
  logic [16:0] window_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_phase <= 1'b0;
      op_index <= '0;
      op_inside <= 1'b0;
      op_kind  <= KIND_MAC;
      op_jobs  <= '1;
    end else begin
      op_valid <= slot_valid[LAST];
      if (slot_valid[LAST]) begin
        op_phase <= slot_phase[LAST];
        op_index <= slot_index[LAST];
        op_inside <= slot_index[LAST] >= window_first && slot_index[LAST] <= window_last;
      end
      if (slot_first[LAST]) begin
        op_kind <= ref_kind;
        op_jobs <= context_jobs;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 17; position++) begin
      window_mask[position] <= 11'(slot_index[LAST]) + 11'(position) >= 11'd8
                            && 11'(slot_index[LAST]) + 11'(position) <= 11'd1031;
    end
  end

  assign op_xd       = {aligned_imag, aligned_real};
  assign op_deriv    = {derivative_imag, derivative_real};
  assign op_weighted = {weighted_imag, weighted_real};

  always_comb begin
    for (int position = 0; position < 17; position++) begin
      op_window[32*position +: 32] = window_mask[position] ? window[position] : 32'd0;
    end
  end

endmodule
