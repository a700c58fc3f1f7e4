// Unit bench of orxeq_sync_pipe
`timescale 1ns/1ps

module sync_pipe_tb;

  logic clk = 1'b0;
  always #0.47 clk = ~clk;

  logic [39:0] sync_s_i = '0;
  logic [39:0] sync_n_o;
  logic        sync_trigger;
  logic [31:0] sync_timestamp;
  logic [6:0]  sync_frame;

  orxeq_sync_pipe dut (
    .clk            (clk),
    .sync_s_i       (sync_s_i),
    .sync_n_o       (sync_n_o),
    .sync_trigger   (sync_trigger),
    .sync_timestamp (sync_timestamp),
    .sync_frame     (sync_frame)
  );

  int errors = 0;
  logic [39:0] history [4];

  initial begin
    // Inputs change 100 ps after each edge; history[k] is the word applied k edges ago
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge clk);
      #0.1;
      if (cycle >= 3) begin
        if (sync_n_o !== history[1]) begin
          errors++;
          $display("FAIL north %010h, expected %010h", sync_n_o, history[1]);
        end
        if ({sync_frame, sync_timestamp, sync_trigger} !== history[0]) begin
          errors++;
          $display("FAIL tap %010h, expected %010h", {sync_frame, sync_timestamp, sync_trigger}, history[0]);
        end
      end
      for (int age = 3; age > 0; age--) begin
        history[age] = history[age-1];
      end
      history[0] = {$urandom, $urandom};
      sync_s_i = history[0];
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
