// Segment dump. Every lane's segment result is taken into its own slot: a search segment is written
// to u_corr rounded to 32-bit parts, and the four segments of a system entry are added at 42 bits and
// written to u_system as one float word. Lanes finish their segments in the same cycle, so the slots
// are issued one a cycle, and the float conversion shifts one bit a cycle until both mantissas fit.

module orxeq_dump #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [LANES-1:0]    seg_valid,
  input  logic [LANES*6-1:0]  seg_job,
  input  logic [LANES*2-1:0]  seg_index,
  input  logic [LANES*40-1:0] seg_re,
  input  logic [LANES*40-1:0] seg_im,

  output logic                corr_wen,
  output logic [5:0]          corr_waddr,
  output logic [63:0]         corr_wdata,

  output logic                sys_wen,
  output logic [6:0]          sys_waddr,
  output logic [63:0]         sys_wdata,

  output logic                dump_idle
);

  function automatic logic [31:0] narrow_corr(logic [39:0] value);
    logic        round_up;
    logic [32:0] rounded;
    round_up = value[7] && (value[6:0] != 7'd0 || value[8]);
    rounded = 33'($signed(value[39:8])) + 33'(round_up);
    if (rounded == 33'h0_8000_0000) begin
      return 32'h7fff_ffff;
    end
    return rounded[31:0];
  endfunction

  function automatic logic [41:0] round_entry(logic [41:0] value, logic guard, logic sticky);
    return value + 42'(guard && (sticky || value[0]));
  endfunction

  function automatic logic fits_mantissa(logic [41:23] top);
    return top == {19{top[23]}};
  endfunction

  // Lane slots

  logic [LANES-1:0] pending;
  logic [LANES-1:0] pending_next;
  logic [41:0]      slot_re [LANES];
  logic [41:0]      slot_im [LANES];
  logic [5:0]       slot_job [LANES];
  logic [1:0]       slot_index [LANES];
  logic [LANES-1:0] slot_system;
  logic [LANES-1:0] take_corr;
  logic [LANES-1:0] take_system;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    logic [5:0]  job;
    logic [1:0]  index;
    logic        search;
    logic        restart;
    logic [41:0] base_re;
    logic [41:0] base_im;
    logic [41:0] stored_re;
    logic [41:0] stored_im;
    logic [5:0]  stored_job;
    logic [1:0]  stored_index;
    logic        slot_clk;

    assign job = seg_job[lane*6 +: 6];
    assign index = seg_index[lane*2 +: 2];
    assign search = job < 6'd16;
    assign restart = search || index == 2'd0;
    assign base_re = restart ? 42'd0 : slot_re[lane];
    assign base_im = restart ? 42'd0 : slot_im[lane];
    assign slot_system[lane] = slot_job[lane] >= 6'd16;

    // The lane's accumulator moves in every cycle of a MAC pass. The gate is the slot's only hold, so
    // the slot takes it only in the cycle of seg_valid.
    orxeq_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (seg_valid[lane]),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_re <= base_re + 42'($signed(seg_re[lane*40 +: 40]));
      stored_im <= base_im + 42'($signed(seg_im[lane*40 +: 40]));
      stored_job <= job;
      stored_index <= index;
    end

    assign slot_re[lane] = stored_re;
    assign slot_im[lane] = stored_im;
    assign slot_job[lane] = stored_job;
    assign slot_index[lane] = stored_index;

    assign pending_next[lane] = seg_valid[lane] ? search || index == 2'd3
                                                : pending[lane] && !take_corr[lane] && !take_system[lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // Issue order, lowest lane first

  logic converter_busy;
  logic converter_busy_next;

  always_comb begin
    take_corr = '0;
    take_system = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (pending[lane] && !slot_system[lane]) begin
        take_corr = '0;
        take_corr[lane] = 1'b1;
      end
      if (pending[lane] && slot_system[lane] && !converter_busy) begin
        take_system = '0;
        take_system[lane] = 1'b1;
      end
    end
  end

  // Correlation write

  logic [39:0] corr_re;
  logic [39:0] corr_im;
  logic [5:0]  corr_address;

  always_comb begin
    corr_re = '0;
    corr_im = '0;
    corr_address = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (take_corr[lane]) begin
        corr_re = slot_re[lane][39:0];
        corr_im = slot_im[lane][39:0];
        corr_address = {slot_job[lane][3:0], slot_index[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_wen <= 1'b0;
    end else begin
      corr_wen <= |take_corr;
    end
  end

  // The correlation and converter registers change only while a slot waits or an entry is converted.
  // dump_busy is that condition registered from its next state, so both gates take their enable from a
  // flop.
  logic dump_busy;
  logic corr_clk;
  logic convert_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_busy <= 1'b0;
    end else begin
      dump_busy <= |pending_next || converter_busy_next;
    end
  end

  orxeq_clock_gate u_corr_gate (
    .clk     (clk),
    .enable  (dump_busy),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (corr_clk)
  );

  always_ff @(posedge corr_clk) begin
    corr_waddr <= corr_address;
    corr_wdata <= {narrow_corr(corr_im), narrow_corr(corr_re)};
  end

  // Float conversion

  logic [41:0] load_re;
  logic [41:0] load_im;
  logic [6:0]  load_address;
  logic [41:0] work_re;
  logic [41:0] work_im;
  logic        guard_re;
  logic        guard_im;
  logic        sticky_re;
  logic        sticky_im;
  logic [4:0]  shift;
  logic [6:0]  address;
  logic [41:0] rounded_re;
  logic [41:0] rounded_im;
  logic        fits;

  always_comb begin
    load_re = '0;
    load_im = '0;
    load_address = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (take_system[lane]) begin
        load_re = slot_re[lane];
        load_im = slot_im[lane];
        load_address = 7'(slot_job[lane] - 6'd16);
      end
    end
  end

  assign rounded_re = round_entry(work_re, guard_re, sticky_re);
  assign rounded_im = round_entry(work_im, guard_im, sticky_im);
  assign fits = fits_mantissa(rounded_re[41:23]) && fits_mantissa(rounded_im[41:23]);

  assign converter_busy_next = |take_system || (converter_busy && !fits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      converter_busy <= 1'b0;
    end else begin
      converter_busy <= converter_busy_next;
    end
  end

  orxeq_clock_gate u_convert_gate (
    .clk     (clk),
    .enable  (dump_busy),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (convert_clk)
  );

  // The mantissas are rounded from the unshifted sum each time: the guard bit and the sticky OR of
  // everything below it carry what the shift has dropped, so the result never rounds twice.
  // The converter also shifts in the cycle of its write and while only correlations wait. Nothing
  // reads the entry then, and the next load replaces it.
  always_ff @(posedge convert_clk) begin
    if (|take_system) begin
      work_re <= load_re;
      work_im <= load_im;
      guard_re <= 1'b0;
      guard_im <= 1'b0;
      sticky_re <= 1'b0;
      sticky_im <= 1'b0;
      shift <= '0;
      address <= load_address;
    end else begin
      work_re <= {work_re[41], work_re[41:1]};
      work_im <= {work_im[41], work_im[41:1]};
      guard_re <= work_re[0];
      guard_im <= work_im[0];
      sticky_re <= sticky_re || guard_re;
      sticky_im <= sticky_im || guard_im;
      shift <= shift + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sys_wen <= 1'b0;
    end else begin
      sys_wen <= converter_busy && fits;
    end
  end

  // Loaded in every busy cycle. The last load is the one with fits, and it holds through the sys_wen cycle.
  logic write_clk;

  orxeq_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (converter_busy),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sys_waddr <= address;
    sys_wdata <= {11'd0, shift, rounded_im[23:0], rounded_re[23:0]};
  end

  assign dump_idle = !(|seg_valid) && !(|pending) && !converter_busy && !corr_wen && !sys_wen;

endmodule
