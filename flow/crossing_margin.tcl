# Hold margin of the crossings between clk and lite_clk, for repair only
# Release 1.0's views let the chip move lite_clk from 24.2 ps before to 32.0 ps after clk at FF, and
# the chip's tree was balanced to that. The crossings therefore keep that much hold slack beyond the
# 8 ps of the constraints, plus 4 ps for the gap between repair and sign-off timing. Sign-off and the
# hand-off constraints keep the plain 8 ps.
set_clock_uncertainty -hold [expr {8 + 24.2 + 4}] -from lite_clk -to clk
set_clock_uncertainty -hold [expr {8 + 32.0 + 4}] -from clk -to lite_clk
