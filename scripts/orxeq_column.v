// Two orxeq instances stacked in the column, joined on the sync bus by abutment
module orxeq_column (clk, lite_clk, sync_s_i, sync_n_o);
  input clk;
  input lite_clk;
  input [39:0] sync_s_i;
  output [39:0] sync_n_o;

  wire [39:0] sync_between;

  orxeq u_south (.clk(clk), .lite_clk(lite_clk), .sync_s_i(sync_s_i), .sync_n_o(sync_between));
  orxeq u_north (.clk(clk), .lite_clk(lite_clk), .sync_s_i(sync_between), .sync_n_o(sync_n_o));
endmodule
