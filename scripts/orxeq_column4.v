// Four orxeq instances stacked in the column as in the SoC, one per observation receiver
module orxeq_column4 (clk, lite_clk, sync_s_i, sync_n_o);
  input clk;
  input lite_clk;
  input [39:0] sync_s_i;
  output [39:0] sync_n_o;

  wire [39:0] sync_1;
  wire [39:0] sync_2;
  wire [39:0] sync_3;

  orxeq u_row0 (.clk(clk), .lite_clk(lite_clk), .sync_s_i(sync_s_i), .sync_n_o(sync_1));
  orxeq u_row1 (.clk(clk), .lite_clk(lite_clk), .sync_s_i(sync_1), .sync_n_o(sync_2));
  orxeq u_row2 (.clk(clk), .lite_clk(lite_clk), .sync_s_i(sync_2), .sync_n_o(sync_3));
  orxeq u_row3 (.clk(clk), .lite_clk(lite_clk), .sync_s_i(sync_3), .sync_n_o(sync_n_o));
endmodule
