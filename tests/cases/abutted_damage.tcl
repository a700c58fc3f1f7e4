# Bad input for scripts/check_abutted.tcl: sync bit 5 delayed between the instances, and the north
# instance clocked late

set_assigned_delay -net -from [get_pins {u_south/sync_n_o[5]}] -to [get_pins {u_north/sync_s_i[5]}] 900
set_assigned_delay -net -from [get_ports clk] -to [get_pins u_north/clk] 200
