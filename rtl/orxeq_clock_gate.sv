// Clock gate, held open while the domain is in reset

module orxeq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic rst_n,
  output logic gclk
);

  logic open_request;
  logic open_latched;

  // A register behind a closed gate would never see its synchronous reset, so reset opens the gate.
  assign open_request = enable | scan_en | !rst_n;

  always_latch begin
    if (!clk) begin
      open_latched = open_request;
    end
  end

  assign gclk = clk & open_latched;

endmodule
