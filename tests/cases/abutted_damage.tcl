# Bad input for scripts/check_abutted.tcl: at the last hop of the column, sync bit 5 delayed between
# the instances and the upper instance clocked late

lassign [lindex $hops end] lower upper
set_assigned_delay -net -from [get_pins "$lower/sync_n_o\[5\]"] -to [get_pins "$upper/sync_s_i\[5\]"] 900
set_assigned_delay -net -from [get_ports clk] -to [get_pins $upper/clk] 200
