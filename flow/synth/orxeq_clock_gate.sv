// Synthesis view of orxeq_clock_gate on the kit's integrated clock gate

module orxeq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic rst_n,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | !rst_n),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
