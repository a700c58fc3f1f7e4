# scan_mode free in the ECO sessions, for the hold of the reset bypass
# With scan_mode at 1 the reset synchronizers pass rst_n and lite_rst_n straight to the reset
# logic, and sign-off times both pins there as synchronous inputs in shift mode. The functional
# constraints hold scan_mode at 0 and cut the hold of both pins, so these paths were never repaired
# (route-12 missed hold in shift mode at FF by 0.6 ps from rst_n). Here the bypass is opened and the
# pins' hold is timed again, from the same budgets as in shift mode. Their setup is cut, because
# the functional bound of 940 ps holds only for the synchronizers and the bypass runs at the 200 MHz
# of shift. The paths from scan_mode itself are cut, because sign-off holds it constant in both
# modes, and the release flops' removal stays cut as in the shift constraints.
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]
unset_path_exceptions -hold -from [get_ports {rst_n lite_rst_n}]
set_false_path -setup -from [get_ports {rst_n lite_rst_n}]
set_false_path -hold -to [get_pins {u_core_reset_sync/release_*/RESETN u_lite_reset_sync/release_*/RESETN}]
