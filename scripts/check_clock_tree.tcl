# Clock insertion delay and skew of orxeq at one corner

set corner $::env(TIMING_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
read_db $::env(ODB)
puts "check_clock_tree: $corner, [file tail $::env(ODB)]"
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# Parasitics
# A routed database is read with its SPEF, or extracted here. Before routing the tree is timed on
# estimated wires, with clock wires on M5 as the flow estimates them, or on the global routes when
# ESTIMATE is global_routing.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "placement"}]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  puts "check_clock_tree: parasitics from [file tail $spef]"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  puts "check_clock_tree: parasitics extracted"
} elseif {$estimate eq "global_routing"} {
  source $::env(SET_RC_TCL)
  estimate_parasitics -global_routing
  puts "check_clock_tree: no routing, parasitics estimated from the global routes"
} else {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "check_clock_tree: no routing, parasitics estimated from placement"
}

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
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins [all_registers -clock_pins]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "check_clock_tree: tt clock slew at most %.1f ps (%s), %d of %d clock pins over 60" $worst \
    $worst_pin $over [llength $pins]]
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
