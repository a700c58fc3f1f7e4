# Placed netlist repairs, ahead of legalization

# Scan enable tree
# repair_design leaves scan_en alone while case analysis holds it at 0, which left its net with
# every SE pin as load, so it is buffered here with the constant lifted.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup
# Timing is judged at SS from placement on, so setup is repaired here and hold is left to the
# clock tree stage.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
report_tns
report_wns

# Supplies of the new buffers
global_connect
