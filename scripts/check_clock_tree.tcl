# Clock insertion delay and skew of orxeq at one corner

source [file join [file dirname [file normalize [info script]]] clock_session.tcl]
puts "check_clock_tree: $corner, [file tail $::env(ODB)]"
read_clock_parasitics check_clock_tree

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# A damage is applied to the timed design, so that it can pick its victim by latency.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

# Latency at every register and SRAM clock pin
set macros [::clock_arrival::macros]
set latencies [::clock_arrival::latencies {}]
set failures {}
foreach clock {clk lite_clk} {
  if {![dict exists $latencies $clock]} {
    lappend failures "$clock reaches no clock pin"
    continue
  }
  set times {}
  set sram_pins 0
  dict for {pin corners} [dict get $latencies $clock] {
    lappend times [list [sta::time_sta_ui [lindex $corners 1]] [get_full_name $pin]]
    if {[[[$pin instance] cell] name] in $macros} {
      incr sram_pins
    }
  }
  set times [lsort -real -index 0 $times]
  set values [lmap entry $times {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lassign [lindex $times 0] earliest earliest_pin
  lassign [lindex $times end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "check_clock_tree: %s %-8s insertion %.1f ps, skew %.1f ps, over %d clock pins (%d SRAM)" \
    $corner $clock $mean $skew [llength $values] $sram_pins]
  puts [format "check_clock_tree: %s %-8s earliest %.1f %s, latest %.1f %s" \
    $corner $clock $earliest $earliest_pin $latest $latest_pin]

  # Limits
  if {$skew > 80.0} {
    lappend failures [format "%s skew %.1f ps over 80" $clock $skew]
  }
  if {$corner eq "ss" && abs($mean - 350.0) > 25.0} {
    lappend failures [format "%s insertion %.1f ps outside 350 +-25" $clock $mean]
  }
}

# Clock pin slew
# Sign-off holds every clock pin to 60 ps at the typical corner.
if {$corner eq "tt"} {
  lassign [clock_pin_slew] worst worst_pin over count
  puts [format "check_clock_tree: tt clock slew at most %.1f ps (%s), %d of %d clock pins over 60" $worst \
    $worst_pin $over $count]
  if {$over} {
    lappend failures [format "clock slew %.1f ps over 60 on %d clock pins" $worst $over]
  }
}

foreach failure $failures {
  puts "check_clock_tree: $failure"
}
if {[llength $failures]} {
  puts "check_clock_tree: FAIL, $corner"
  exit 1
}
puts "check_clock_tree: PASS, $corner"
