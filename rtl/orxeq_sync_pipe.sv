// Capture-sync bus, south to north in two clk cycles

module orxeq_sync_pipe (
  input  logic        clk,
  input  logic [39:0] sync_s_i,
  output logic [39:0] sync_n_o,
  output logic        sync_trigger,
  output logic [31:0] sync_timestamp,
  output logic [6:0]  sync_frame
);

  logic [39:0] stage_south;
  logic [39:0] stage_north;

  // No reset, so a neighbour in reset never breaks the column
  always_ff @(posedge clk) begin
    stage_south <= sync_s_i;
    stage_north <= stage_south;
  end

  assign sync_n_o = stage_north;

  assign sync_trigger = stage_south[0];
  assign sync_timestamp = stage_south[32:1];
  assign sync_frame = stage_south[39:33];

endmodule
