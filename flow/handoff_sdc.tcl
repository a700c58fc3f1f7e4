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
if {$::scan_en_at_flops} {
  set flops [llength [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]]
  set gates [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
  lappend header "# scan_en is held at 1 on the SE pins of the $flops scan flops and not at the port, because a timer such as" \
    "# OpenSTA passes no clock through an ICG whose SE is held at 1. The $gates clock gates follow the port. Setup from" \
    "# scan_en is cut, because scan_en does not change during shift, and its hold is timed."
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
