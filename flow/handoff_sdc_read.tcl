# Hand-off constraints read back in a fresh session, on the hand-off netlist and SPEF at SS, with
# none of the project's or the sign-off tool's scripts. Any message while reading them or from
# check_setup fails the hand-off.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design orxeq
read_spef $::env(SPEF)

if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  puts "handoff_sdc_read: FAIL, the session already knows the sign-off tool's procedures"
  exit 1
}
sta::redirect_string_begin
read_sdc $::env(MODE_SDC)
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  puts $messages
  puts "handoff_sdc_read: FAIL, reading [file tail $::env(MODE_SDC)] gave the messages above"
  exit 1
}

sta::redirect_string_begin
check_setup -verbose
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  puts $messages
  puts "handoff_sdc_read: FAIL, check_setup on [file tail $::env(MODE_SDC)] gave the messages above"
  exit 1
}
if {[llength [all_clocks]] != 2 || [llength [get_ports -quiet *]] == 0} {
  puts "handoff_sdc_read: FAIL, [llength [all_clocks]] clocks after reading [file tail $::env(MODE_SDC)]"
  exit 1
}
report_worst_slack -max
report_worst_slack -min
puts "handoff_sdc_read: [file tail $::env(MODE_SDC)] read with no message"
