# Sync chain between abutted orxeq instances, timed from the Liberty view of one corner

set corner $::env(TIMING_CORNER)
set view $::env(VIEW)
read_liberty -max $view
read_liberty -min [file rootname $view]_min.lib
read_verilog $::env(COLUMN_NETLIST)
link_design $::env(COLUMN_TOP)

# Clocks
# Every instance hangs on one clock net. The clocks are propagated so that each view's arcs keep
# their clock tree path, because with ideal clocks OpenSTA takes the view's clock tree path off every
# check. The hops carry no exception, so each is timed in one clk cycle and every instance keeps its
# own two cycles of latency.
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

# Hops
# Each instance whose sync_s_i comes from another instance's sync_n_o
set hops {}
foreach pin [get_pins -hierarchical */sync_s_i\[0\]] {
  set upper [get_name [get_cells -of_objects $pin]]
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    lappend hops [list [get_name [get_cells -of_objects $driver]] $upper]
  }
}
set instances [llength [get_cells *]]
if {[llength $hops] != $instances - 1} {
  puts "check_abutted: FAIL, [llength $hops] hops between $instances instances"
  exit 1
}

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

# Slack of each bit at each hop
set failures {}
set worst [dict create max {1e9 none} min {1e9 none}]
foreach hop $hops {
  lassign $hop lower upper
  set hop_worst [dict create max 1e9 min 1e9]
  for {set bit 0} {$bit < 40} {incr bit} {
    set pin [get_pins "$upper/sync_s_i\[$bit\]"]
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e9} {
        lappend failures "$lower to $upper sync bit $bit has no [expr {$side eq "max" ? "setup" : "hold"}] check"
        continue
      }
      if {$slack < [dict get $hop_worst $side]} {
        dict set hop_worst $side $slack
      }
      if {$slack < [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $slack "$upper/sync_s_i\[$bit\]"]
      }
      if {$slack < 0.0} {
        lappend failures [format "%s misses by %.1f ps from %s to %s on sync bit %d" \
          [expr {$side eq "max" ? "setup" : "hold"}] [expr {-$slack}] $lower $upper $bit]
      }
    }
  }
  puts [format "check_abutted: %s %s to %s, worst setup %.1f ps, hold %.1f ps over 40 bits" $corner $lower $upper \
    [dict get $hop_worst max] [dict get $hop_worst min]]
}

foreach side {max min} check {setup hold} {
  lassign [dict get $worst $side] slack pin
  if {$pin eq "none"} {
    continue
  }
  puts [format "check_abutted: %s %-5s worst slack %.1f ps at %s" $corner $check $slack $pin]
  report_checks -path_delay $side -through [get_pins $pin] -format full_clock_expanded -digits 1
}

foreach failure [lrange $failures 0 9] {
  puts "check_abutted: $failure"
}
if {[llength $failures]} {
  puts "check_abutted: FAIL, $corner, $instances instances, [llength $failures] misses, [file tail $view]"
  exit 1
}
puts "check_abutted: PASS, $corner, $instances instances, [llength $hops] hops, [file tail $view]"
