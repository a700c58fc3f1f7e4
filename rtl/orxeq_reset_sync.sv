// Reset synchronizer with two aligning stages after the release pair

module orxeq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync,
  output logic rst_n_early
);

  logic release_meta;
  logic release_stable;
  logic aligned_first;
  logic aligned_second;

  // The only asynchronous reset in the design
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_meta <= 1'b0;
      release_stable <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_stable <= release_meta;
    end
  end

  // Assertion also leaves through plain flops, so it reaches every synchronous reset on a clock edge and is timed.
  always_ff @(posedge clk) begin
    aligned_first <= release_stable;
    aligned_second <= aligned_first;
  end

  assign rst_n_sync = scan_mode ? rst_n : aligned_second;

  // One cycle ahead of rst_n_sync, for port handshakes that must be registered outputs
  assign rst_n_early = scan_mode ? rst_n : aligned_first;

endmodule
