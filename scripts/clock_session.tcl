# One corner's session for the clock checks: libraries, database, parasitics and clock pin slew

set corner $::env(TIMING_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
read_db $::env(ODB)
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# Parasitics
# A routed database is read with its SPEF, or extracted here. Before routing the tree is timed on
# estimated wires, with clock wires on M5 as the flow estimates them, or on the global routes when
# ESTIMATE is global_routing.
proc read_clock_parasitics {check} {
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
    puts "$check: parasitics from [file tail $spef]"
  } elseif {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    puts "$check: parasitics extracted"
  } elseif {$estimate eq "global_routing"} {
    source $::env(SET_RC_TCL)
    estimate_parasitics -global_routing
    puts "$check: no routing, parasitics estimated from the global routes"
  } else {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "$check: no routing, parasitics estimated from placement"
  }
}

# Slew at every register clock pin, as worst, its pin, pins over 60 ps and pins read
proc clock_pin_slew {} {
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
  return [list $worst $worst_pin $over [llength $pins]]
}
