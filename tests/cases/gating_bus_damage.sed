# error_kind of the residual clocked on clk, so it takes fs_kind whatever fs_valid is
/^    error_kind <= fs_kind;$/d
/^  logic error_clk;$/i\
  always_ff @(posedge clk) begin\
    error_kind <= fs_kind;\
  end\

