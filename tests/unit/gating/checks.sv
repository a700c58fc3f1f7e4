// Checkers for the clock-gated banks and the qualified buses, bound into the units

// Every cycle is judged at the falling edge after the rising edge that ends it. A LATE of 1 takes the load of a
// cycle from the next one, for a gate whose load is seen only in a register one cycle later.
module gate_check #(
  parameter int FLOPS = 1,
  parameter int BITS = 1,
  parameter int LATE = 0
) (
  input logic            clk,
  input logic            rst_n,
  input logic            scan_en,
  input logic            load,
  input logic            gclk,
  input logic [BITS-1:0] bank
);

  logic [BITS-1:0] bank_before;
  logic            load_before = 1'b0;
  logic            quiet_before = 1'b0;
  logic            started = 1'b0;
  int              pulses = 0;
  int              closed = 0;
  int              loads = 0;
  int              changed = 0;
  int              pulsed = 0;
  int              missed = 0;

  always @(posedge gclk) begin
    pulses <= pulses + 1;
  end

  always @(negedge clk) begin
    logic load_then;
    load_then = LATE ? load : load_before;
    if (started && quiet_before) begin
      if (!load_then) begin
        closed++;
        if (bank != bank_before) begin
          changed++;
          if (changed <= 3) $display("gate %m: bank changed while closed at %0t", $time);
        end
        if (pulses != 0) begin
          pulsed++;
          if (pulsed <= 3) $display("gate %m: clock pulsed while closed at %0t", $time);
        end
      end else begin
        loads++;
        if (pulses != 1) begin
          missed++;
          if (missed <= 3) $display("gate %m: no clock edge for a load at %0t", $time);
        end
      end
    end
    started <= 1'b1;
    bank_before <= bank;
    load_before <= load;
    quiet_before <= rst_n && !scan_en;
    pulses <= 0;
  end

  final begin
    if (BITS != FLOPS) begin
      $display("FAIL gate %m: %0d flops in the bank, %0d in the specification", BITS, FLOPS);
    end else if (changed != 0 || pulsed != 0 || missed != 0 || closed == 0) begin
      $display("FAIL gate %m: closed %0d cycles, changed in %0d, pulsed in %0d; %0d loads, %0d missed",
               closed, changed, pulsed, loads, missed);
    end else begin
      $display("PASS gate %m: closed %0d cycles, %0d loads", closed, loads);
    end
  end

endmodule

// A consumer keeps every register that takes the bus while the qualifier is low, and after a cycle with the
// qualifier high its copies hold the bus of that cycle. The bus must have moved in some cycle with the qualifier
// low, else the check proved nothing.
module bus_check #(
  parameter int BUS = 1,
  parameter int TAKEN = 1,
  parameter int COPY = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             qualifier,
  input logic [BUS-1:0]   bus,
  input logic [TAKEN-1:0] taken,
  input logic [COPY-1:0]  expected,
  input logic [COPY-1:0]  copy
);

  logic [BUS-1:0]   bus_before;
  logic [TAKEN-1:0] taken_before;
  logic [COPY-1:0]  expected_before;
  logic             qualifier_before = 1'b0;
  logic             quiet_before = 1'b0;
  logic             started = 1'b0;
  int               quiet = 0;
  int               moved = 0;
  int               changed = 0;
  int               loads = 0;
  int               wrong = 0;

  always @(negedge clk) begin
    if (started && quiet_before) begin
      if (!qualifier_before) begin
        quiet++;
        if (bus != bus_before) begin
          moved++;
        end
        if (taken != taken_before) begin
          changed++;
          if (changed <= 3) $display("bus %m: consumer changed with the qualifier low at %0t", $time);
        end
      end else begin
        loads++;
        if (copy != expected_before) begin
          wrong++;
          if (wrong <= 3) $display("bus %m: consumer did not take the bus at %0t", $time);
        end
      end
    end
    started <= 1'b1;
    bus_before <= bus;
    taken_before <= taken;
    expected_before <= expected;
    qualifier_before <= qualifier;
    quiet_before <= rst_n && !scan_en;
  end

  final begin
    if (changed != 0 || wrong != 0 || moved == 0 || loads == 0) begin
      $display("FAIL bus %m: qualifier low %0d cycles, bus moved in %0d, consumer changed in %0d; %0d loads, %0d wrong",
               quiet, moved, changed, loads, wrong);
    end else begin
      $display("PASS bus %m: qualifier low %0d cycles, bus moved in %0d; %0d loads", quiet, moved, loads);
    end
  end

endmodule

// Open cycles of the divergence compare: the four cycles after a trigger, and the four after reset
module compare_window_model (
  input  logic clk,
  input  logic rst_n,
  input  logic trigger,
  output logic open
);

  logic [3:0] after = '0;

  always @(posedge clk) begin
    after <= rst_n ? {after[2:0], trigger} : 4'b1111;
  end

  assign open = after != 4'd0;

endmodule

// Open cycles of a capture slot: capturing, with the count of accepted samples equal to the slot modulo 4
module slot_model (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       capturing,
  input  logic       accept,
  output logic [3:0] open
);

  logic [9:0] accepted = '0;

  always @(posedge clk) begin
    if (!rst_n || !capturing) begin
      accepted <= '0;
    end else if (accept) begin
      accepted <= accepted + 10'd1;
    end
  end

  assign open = capturing ? 4'b0001 << accepted[1:0] : 4'b0000;

endmodule
