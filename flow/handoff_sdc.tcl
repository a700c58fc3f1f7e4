# Hand-off constraints of one mode, with no tool script behind them
#
# The project's SDC sources the sign-off tool's at_mean_arrival, which another timer does not have.
# This session reads the routed block with its SPEF at SS, TT and FF, lets that procedure pick the
# reference register of each clock, and writes the resolved constraints with write_sdc: clocks
# propagated, every budget a number against a named register clock pin.

source $::env(PLATFORM_TCL)
define_corners ss tt ff
foreach {corner libraries} {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} {
  foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ODB)
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(SPEF)
}

set ::clock_tree_built 1
set ::scan_en_at_flops [expr {[info exists ::env(SCAN_EN_AT_FLOPS)] && $::env(SCAN_EN_AT_FLOPS)}]
source $::env(MODE_SDC)

# Reference registers
# One register serves every corner, so each header line gives its arrival and the clock's mean
# insertion at all three.
set header [list "# orxeq [file rootname [file tail $::env(MODE_SDC)]], written by flow/handoff_sdc.tcl from the routed block" \
  "# Times in ps, loads in fF. Port budgets count from the clock arrival at a register pin near the clock's mean insertion:"]
set references 0
sta::worst_slack_cmd max
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set line "#   $clock at $label:"
  foreach corner {ss tt ff} {
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex \
      [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1] $clock $corner]]
    append line [format " %s %.1f (mean %.1f)" [string toupper $corner] $arrival [mean_clock_arrival $clock $corner]]
  }
  lappend header $line
  incr references
}
# scan_en in shift
# The latest arrival of scan_en at an SE pin, counted from the port, goes into the header. The
# flops' pins and the setup from scan_en are released for the measurement and held and cut again
# before the file is written. The session's latest arrivals are those of SS.
proc settling {pins} {
  set latest 0.0
  foreach path_end [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay max \
      -group_path_count [llength $pins] -endpoint_path_count 1] {
    set points [get_property $path_end points]
    set span [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set latest [expr {max($latest, $span)}]
  }
  return $latest
}

if {$::scan_en_at_flops} {
  set flop_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
  set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
  unset_case_analysis $flop_pins
  unset_path_exceptions -setup -from [get_ports scan_en]
  set flop_settle [settling $flop_pins]
  set gate_settle [settling $gate_pins]
  set_case_analysis 1 $flop_pins
  set_false_path -setup -from [get_ports scan_en]
  if {$flop_settle <= 0.0 || $gate_settle <= 0.0} {
    puts "handoff_sdc: FAIL, no path from scan_en to an SE pin"
    exit 1
  }
  lappend header "# scan_en is held at 1 on the SE pins of the [llength $flop_pins] scan flops and not at the port, because a timer such" \
    "# as OpenSTA passes no clock through an ICG whose SE is held at 1. The [llength $gate_pins] clock gates follow the port." \
    "# Setup from scan_en is cut, because scan_en does not change during shift, and its hold is timed. At SS scan_en" \
    [format "# reaches the last clock gate %.0f ps and the last scan flop %.0f ps after the port." $gate_settle $flop_settle]
  puts [format "handoff_sdc: scan_en settles at the gates %.1f ps and at the flops %.1f ps after the port" $gate_settle $flop_settle]
}
if {$references != [llength [all_clocks]]} {
  puts "handoff_sdc: FAIL, $references reference registers for [llength [all_clocks]] clocks"
  exit 1
}

set written $::env(OUT).write_sdc
write_sdc -no_timestamp $written
set file [open $written]
set body [read $file]
close $file
file delete $written
foreach word {source at_mean_arrival clock_tree_built} {
  if {[string first $word $body] >= 0} {
    puts "handoff_sdc: FAIL, the written constraints still name $word"
    exit 1
  }
}
set file [open $::env(OUT) w]
puts $file [join $header "\n"]
puts -nonewline $file $body
close $file
puts "handoff_sdc: wrote $::env(OUT)"
