# Figures and the report of the ECO stage

# extract_parasitics re-encodes the wires of the routed database that it reads, and the re-encoded
# wires lose the detailed router's patches: on route-6's database, write_def after an extraction
# held none of the 218,533 RECT patches that it held before. A database written after an extraction
# is therefore no longer clean. Extraction runs only in sessions that write no database
# (flow/eco_check.tcl), and the repair session reads the SPEF that such a session wrote.

# Worst setup and hold slack of each corner in ps, and the slew and capacitance misses against every
# corner's limits, on the parasitics read from one SPEF for every corner (ASAP7 has one set of
# extraction rules).
proc spef_figures {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set figures $corner setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    dict set figures $corner hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  return $figures
}

proc figures_line {when figures} {
  set line $when
  foreach corner $::env(CORNERS) {
    append line [format ", %s setup %.1f ps hold %.1f ps" $corner [dict get $figures $corner setup] \
      [dict get $figures $corner hold]]
  }
  append line [format ", %d slew and %d capacitance misses" [dict get $figures slew] \
    [dict get $figures capacitance]]
  return $line
}

# A round passes with setup and hold at or above the floors, because sign-off timed route-10's port
# paths 6.9 ps (setup) and 7.3 ps (hold) worse than this check did.
proc has_misses {figures} {
  foreach corner $::env(CORNERS) {
    if {[dict get $figures $corner setup] < $::env(ECO_SETUP_FLOOR)
        || [dict get $figures $corner hold] < $::env(ECO_HOLD_FLOOR)} {
      return 1
    }
  }
  return [expr {[dict get $figures slew] > 0 || [dict get $figures capacitance] > 0}]
}

# Fill, supplies and the routed database, at the end of either repair step. The figures after the
# repair come from the next check session.
proc finish_eco {} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
