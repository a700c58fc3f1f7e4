// AXI4-Lite register file and interrupt, the only unit on lite_clk.
// Address and data of a write are taken in any order and held, and the write takes effect on the edge that raises
// bvalid. A read is answered on the edge after its address is accepted, with the registers as they were before that
// edge. Core status and results are sampled directly, because lite_clk is clk divided by two with aligned edges.
// The handshake outputs and irq are flops loaded from the next state, so they match the state cycle for cycle and
// none of them follows an input through logic, not even the reset pin that scan mode passes straight through.

module orxeq_lite_regs (
  input  logic         lite_clk,
  input  logic         lite_rst_n,
  input  logic         lite_rst_n_early,

  input  logic [11:0]  s_lite_awaddr,
  input  logic         s_lite_awvalid,
  output logic         s_lite_awready,
  input  logic [31:0]  s_lite_wdata,
  input  logic [3:0]   s_lite_wstrb,
  input  logic         s_lite_wvalid,
  output logic         s_lite_wready,
  output logic [1:0]   s_lite_bresp,
  output logic         s_lite_bvalid,
  input  logic         s_lite_bready,
  input  logic [11:0]  s_lite_araddr,
  input  logic         s_lite_arvalid,
  output logic         s_lite_arready,
  output logic [31:0]  s_lite_rdata,
  output logic [1:0]   s_lite_rresp,
  output logic         s_lite_rvalid,
  input  logic         s_lite_rready,

  output logic         irq,

  output logic         cmd_capture,
  output logic         cfg_sync_arm,
  output logic         cfg_frame_match_en,
  output logic [6:0]   cfg_frame_match,
  output logic [25:0]  cfg_delay_init,
  output logic [31:0]  cfg_freq_init,
  output logic         lite_in_reset,

  input  logic         ev_done,
  input  logic         ev_singular,
  input  logic         ev_not_converged,
  input  logic         ev_diverged,
  input  logic         ev_overrun,

  input  logic         st_busy,
  input  logic         st_capturing,
  input  logic [1:0]   st_pairs_full,
  input  logic [25:0]  res_delay,
  input  logic [31:0]  res_freq,
  input  logic [191:0] res_taps,
  input  logic [47:0]  res_residual,
  input  logic [47:0]  res_out_residual,
  input  logic [1:0]   res_iterations,
  input  logic [1:0]   res_lag_moves,
  input  logic [14:0]  res_pivots,
  input  logic [3:0]   res_flags,
  input  logic [31:0]  res_timestamp,
  input  logic [6:0]   res_frame,
  input  logic         core_in_reset
);

  // Word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_COMMAND = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h004;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] WORD_DELAY_INIT = 10'h008;
  localparam logic [9:0] WORD_FREQ_INIT = 10'h009;
  localparam logic [9:0] WORD_DELAY = 10'h010;
  localparam logic [9:0] WORD_FREQ = 10'h011;
  localparam logic [9:0] WORD_RESULT = 10'h012;
  localparam logic [9:0] WORD_RESIDUAL = 10'h013;
  localparam logic [9:0] WORD_OUT_RESIDUAL = 10'h014;
  localparam logic [9:0] WORD_TIMESTAMP = 10'h015;
  localparam logic [9:0] WORD_FRAME = 10'h016;
  localparam logic [9:0] WORD_PIVOTS = 10'h017;
  localparam logic [9:0] WORD_TAP0 = 10'h018;
  localparam logic [9:0] WORD_TAP1 = 10'h019;
  localparam logic [9:0] WORD_TAP2 = 10'h01A;
  localparam logic [9:0] WORD_TAP3 = 10'h01B;
  localparam logic [9:0] WORD_TAP4 = 10'h01C;
  localparam logic [9:0] WORD_TAP5 = 10'h01D;

  localparam logic [31:0] ID_VALUE = 32'h4F52_5851;

  // Registers
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_status_next;
  logic [4:0]  irq_enable_next;
  logic [4:0]  events;
  logic [4:0]  clear_mask;

  // Write channel state
  logic        address_held;
  logic [9:0]  write_word;
  logic        data_held;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  logic        response_pending;
  logic        write_go;
  logic        address_held_next;
  logic        data_held_next;
  logic        response_pending_next;

  // Read channel state
  logic        read_pending;
  logic        read_pending_next;
  logic [31:0] read_value;
  logic [31:0] read_mux;
  logic [9:0]  read_word;

  // Handshake outputs
  // The early reset runs one edge ahead of lite_rst_n, so these flops fall and rise at the same edges as lite_rst_n
  // and no channel is ready while its state is in reset.
  always_ff @(posedge lite_clk) begin
    s_lite_awready <= !address_held_next & lite_rst_n_early;
    s_lite_wready <= !data_held_next & lite_rst_n_early;
    s_lite_bvalid <= response_pending_next & lite_rst_n_early;
    s_lite_arready <= !read_pending_next & lite_rst_n_early;
    s_lite_rvalid <= read_pending_next & lite_rst_n_early;
  end

  assign s_lite_bresp = 2'b00;
  assign s_lite_rresp = 2'b00;
  assign s_lite_rdata = read_value;

  assign lite_in_reset = !lite_rst_n;

  // Write address and data
  always_comb begin
    address_held_next = address_held;
    data_held_next = data_held;
    response_pending_next = response_pending;
    if (!lite_rst_n) begin
      address_held_next = 1'b0;
      data_held_next = 1'b0;
      response_pending_next = 1'b0;
    end else begin
      if (s_lite_awvalid && s_lite_awready) begin
        address_held_next = 1'b1;
      end else if (write_go) begin
        address_held_next = 1'b0;
      end

      if (s_lite_wvalid && s_lite_wready) begin
        data_held_next = 1'b1;
      end else if (write_go) begin
        data_held_next = 1'b0;
      end

      if (write_go) begin
        response_pending_next = 1'b1;
      end else if (s_lite_bready) begin
        response_pending_next = 1'b0;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    address_held <= address_held_next;
    data_held <= data_held_next;
    response_pending <= response_pending_next;
  end

  always_ff @(posedge lite_clk) begin
    if (s_lite_awvalid && s_lite_awready) begin
      write_word <= s_lite_awaddr[11:2];
    end
    if (s_lite_wvalid && s_lite_wready) begin
      write_value <= s_lite_wdata;
      write_strobe <= s_lite_wstrb;
    end
  end

  assign write_go = address_held & data_held & !response_pending;

  // Register updates, byte lanes by wstrb
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      cfg_sync_arm <= 1'b0;
      cfg_frame_match_en <= 1'b0;
      cfg_frame_match <= 7'd0;
      cfg_delay_init <= 26'd0;
      cfg_freq_init <= 32'd0;
      cmd_capture <= 1'b0;
    end else if (write_go) begin
      case (write_word)
        WORD_CTRL: begin
          if (write_strobe[0]) begin
            cfg_sync_arm <= write_value[0];
            cfg_frame_match_en <= write_value[1];
          end
          if (write_strobe[1]) begin
            cfg_frame_match <= write_value[14:8];
          end
        end
        WORD_COMMAND: begin
          if (write_strobe[0] && write_value[0]) begin
            cmd_capture <= !cmd_capture;
          end
        end
        WORD_DELAY_INIT: begin
          for (int lane = 0; lane < 3; lane++) begin
            if (write_strobe[lane]) begin
              cfg_delay_init[8*lane +: 8] <= write_value[8*lane +: 8];
            end
          end
          if (write_strobe[3]) begin
            cfg_delay_init[25:24] <= write_value[25:24];
          end
        end
        WORD_FREQ_INIT: begin
          for (int lane = 0; lane < 4; lane++) begin
            if (write_strobe[lane]) begin
              cfg_freq_init[8*lane +: 8] <= write_value[8*lane +: 8];
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Interrupt status. An event sets its bit in the same edge that a write-1-to-clear would clear it, and wins.
  assign events = {ev_overrun, ev_diverged, ev_not_converged, ev_singular, ev_done};
  assign clear_mask = (write_go && write_word == WORD_IRQ_STATUS) ? (write_value[4:0] & {5{write_strobe[0]}}) : 5'd0;

  always_comb begin
    if (!lite_rst_n) begin
      irq_status_next = 5'd0;
    end else begin
      irq_status_next = (irq_status & ~clear_mask) | events;
    end
  end

  // Interrupt enable, written here rather than with the other registers because irq is loaded from its next value
  always_comb begin
    irq_enable_next = irq_enable;
    if (!lite_rst_n) begin
      irq_enable_next = 5'd0;
    end else if (write_go && write_word == WORD_IRQ_ENABLE && write_strobe[0]) begin
      irq_enable_next = write_value[4:0];
    end
  end

  always_ff @(posedge lite_clk) begin
    irq_status <= irq_status_next;
    irq_enable <= irq_enable_next;
    irq <= |(irq_status_next & irq_enable_next);
  end

  // Read data
  assign read_word = s_lite_araddr[11:2];

  always_comb begin
    case (read_word)
      WORD_ID: read_mux = ID_VALUE;
      WORD_CTRL: read_mux = {17'd0, cfg_frame_match, 6'd0, cfg_frame_match_en, cfg_sync_arm};
      WORD_STATUS: read_mux = {27'd0, core_in_reset, st_pairs_full, st_capturing, st_busy};
      WORD_IRQ_STATUS: read_mux = {27'd0, irq_status};
      WORD_IRQ_ENABLE: read_mux = {27'd0, irq_enable};
      WORD_DELAY_INIT: read_mux = {{6{cfg_delay_init[25]}}, cfg_delay_init};
      WORD_FREQ_INIT: read_mux = cfg_freq_init;
      WORD_DELAY: read_mux = {{6{res_delay[25]}}, res_delay};
      WORD_FREQ: read_mux = res_freq;
      WORD_RESULT: read_mux = {24'd0, res_lag_moves, res_iterations, res_flags};
      WORD_RESIDUAL: read_mux = res_residual[47:16];
      WORD_OUT_RESIDUAL: read_mux = res_out_residual[47:16];
      WORD_TIMESTAMP: read_mux = res_timestamp;
      WORD_FRAME: read_mux = {25'd0, res_frame};
      WORD_PIVOTS: read_mux = {17'd0, res_pivots};
      WORD_TAP0: read_mux = res_taps[31:0];
      WORD_TAP1: read_mux = res_taps[63:32];
      WORD_TAP2: read_mux = res_taps[95:64];
      WORD_TAP3: read_mux = res_taps[127:96];
      WORD_TAP4: read_mux = res_taps[159:128];
      WORD_TAP5: read_mux = res_taps[191:160];
      default: read_mux = 32'd0;
    endcase
  end

  always_comb begin
    read_pending_next = read_pending;
    if (!lite_rst_n) begin
      read_pending_next = 1'b0;
    end else if (s_lite_arvalid && s_lite_arready) begin
      read_pending_next = 1'b1;
    end else if (s_lite_rready) begin
      read_pending_next = 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    read_pending <= read_pending_next;
  end

  always_ff @(posedge lite_clk) begin
    if (s_lite_arvalid && s_lite_arready) begin
      read_value <= read_mux;
    end
  end

endmodule
