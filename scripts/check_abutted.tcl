# Sync chain between two abutted orxeq instances, timed from the Liberty view of one corner

set corner $::env(TIMING_CORNER)
set view $::env(VIEW)
read_liberty -max $view
read_liberty -min [file rootname $view]_min.lib
read_verilog $::env(COLUMN_NETLIST)
link_design orxeq_column

# Clocks
# Both instances hang on one clock net. The clocks are propagated so that each view's arcs keep their
# clock tree path, because with ideal clocks OpenSTA takes the view's clock tree path off every check.
create_clock -name clk -period 941.18 [get_ports clk]
create_clock -name lite_clk -period 1882.36 [get_ports lite_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

# Slack of each bit at the north instance
set failures {}
set worst [dict create max {1e9 none} min {1e9 none}]
for {set bit 0} {$bit < 40} {incr bit} {
  set pin [get_pins "u_north/sync_s_i\[$bit\]"]
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      lappend failures "sync bit $bit has no [expr {$side eq "max" ? "setup" : "hold"}] check"
      continue
    }
    if {$slack < [lindex [dict get $worst $side] 0]} {
      dict set worst $side [list $slack $bit]
    }
  }
}

foreach side {max min} check {setup hold} {
  lassign [dict get $worst $side] slack bit
  if {$bit eq "none"} {
    continue
  }
  puts [format "check_abutted: %s %-5s worst slack %.1f ps on sync bit %d" $corner $check $slack $bit]
  report_checks -path_delay $side -through [get_pins "u_north/sync_s_i\[$bit\]"] -format full_clock_expanded -digits 1
  if {$slack < 0.0} {
    lappend failures [format "%s misses by %.1f ps on sync bit %d" $check [expr {-$slack}] $bit]
  }
}

foreach failure $failures {
  puts "check_abutted: $failure"
}
if {[llength $failures]} {
  puts "check_abutted: FAIL, $corner, [file tail $view]"
  exit 1
}
puts "check_abutted: PASS, $corner, [file tail $view]"
