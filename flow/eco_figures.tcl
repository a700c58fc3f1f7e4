# Extracted figures and the report of the ECO stage

# Extraction and timing
# Returns the worst setup and hold slack of each corner in ps, and the slew and capacitance misses
# against every corner's limits.
proc extracted_figures {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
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

proc has_misses {figures} {
  foreach corner $::env(CORNERS) {
    if {[dict get $figures $corner setup] < 0 || [dict get $figures $corner hold] < 0} {
      return 1
    }
  }
  return [expr {[dict get $figures slew] > 0 || [dict get $figures capacitance] > 0}]
}

proc write_report {path before after changes} {
  set out [open $path w]
  puts $out [format "%-24s %12s %12s" figure before after]
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      set value_after "-"
      if {$after ne ""} {
        set value_after [format %.1f [dict get $after $corner $check]]
      }
      puts $out [format "%-24s %12.1f %12s" "$corner $check (ps)" [dict get $before $corner $check] \
        $value_after]
    }
  }
  foreach check {slew capacitance} {
    set value_after "-"
    if {$after ne ""} {
      set value_after [dict get $after $check]
    }
    puts $out [format "%-24s %12d %12s" "$check misses" [dict get $before $check] $value_after]
  }
  dict for {name value} $changes {
    puts $out [format "%-24s %12s %12s" $name - $value]
  }
  close $out
}

# Fill, extracted figures, report and the routed database, at the end of either ECO step
proc finish_eco {report before changes} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  set after [extracted_figures $::env(RESULTS_DIR)/5_4_eco_after.spef]
  utl::info FLW 942 [figures_line after $after]
  write_report $report $before $after $changes
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  if {[has_misses $after]} {
    utl::error FLW 944 "misses remain after the ECO, see $report"
  }
}
