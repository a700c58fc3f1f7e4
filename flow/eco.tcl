# Timing and slew ECO on the routed database, timed on extracted parasitics at both corners

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(ORXEQ_SDC)
source [file join [file dirname [info script]] scan_en_free.tcl]

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_4_eco.rpt
define_process_corner -ext_model_index 0 X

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

# Before
set before [extracted_figures $::env(RESULTS_DIR)/5_4_eco_before.spef]
utl::info FLW 940 [figures_line before $before]
if {![has_misses $before]} {
  write_report $report $before "" {}
  utl::info FLW 941 "no miss, the routed database is kept as it is"
  exit
}

# Netlist and placement before the repair
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] $nets]
}

# Fillers come out first so that new and resized cells can be legalized. Unchanged cells are
# locked around the legalization, so only the cells of this stage move.
remove_fillers
set existing {}
set state {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend existing [$inst getName]
  }
  dict set state [$inst getName] [cell_state $inst]
}

# Repair
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Legalization
# Cells are looked up by name, because repair may have removed some of them. Resized cells stay
# free, since a larger cell can overlap its neighbours.
set locked {}
foreach name $existing {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"
      && [[$inst getMaster] getName] eq [lindex [dict get $state $name] 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Changed cells and nets
# A net is routed again when it is on a new, removed, resized or moved cell, or when a pin joined
# or left it, as after a hold buffer, a pin swap or a load split. The other nets of a cell whose
# pin moved to another net, such as its clock, keep their wires.
proc touch {net_names} {
  foreach net_name $net_names {
    dict set ::touched $net_name 1
  }
}

set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {![dict exists $state $name]} {
    incr changed_cells
    touch [lindex $now end]
    continue
  }
  set was [dict get $state $name]
  dict unset state $name
  if {$was eq $now} {
    continue
  }
  incr changed_cells
  if {[lrange $was 0 end-1] ne [lrange $now 0 end-1]} {
    touch [lindex $was end]
    touch [lindex $now end]
    continue
  }
  foreach old_net [lindex $was end] new_net [lindex $now end] {
    if {$old_net ne $new_net} {
      touch [list $old_net $new_net]
    }
  }
}
dict for {name was} $state {
  incr changed_cells
  touch [lindex $was end]
}
set changed_nets 0
dict unset touched ""
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  incr changed_nets
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 943 "$changed_cells cells changed, $changed_nets nets to route again"
global_route -end_incremental

# Guides only on the nets to route
# The routed database still holds the global-route guides of every net, and a detailed router that
# reads it afresh assigns tracks to all of them again, on top of the existing wires. Nets that keep
# their wires therefore lose their guides.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 945 "net [$net getName] has neither wires nor guides"
    }
  }
}
utl::info FLW 946 "$unrouted nets with guides go to the detailed router"

# Detailed routing of the changed nets, then fill again
# The router's first pass still visits every tile of the die, and its memory grows with the tiles
# done. In run eco-2 it ran out of a 22 GB limit after a tenth of that pass, so this stage needs
# the memory of the full detailed route (40 GB).
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set router_violations [drt::detailed_route_num_drvs]
if {$router_violations > 0} {
  utl::error FLW 947 "the ECO route left $router_violations violations, the routed database stands"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 948 "the ECO route left open nets, the routed database stands"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# After
set after [extracted_figures $::env(RESULTS_DIR)/5_4_eco_after.spef]
utl::info FLW 942 [figures_line after $after]
write_report $report $before $after [dict create "changed cells" $changed_cells \
  "changed nets" $changed_nets "router violations" $router_violations]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
if {[has_misses $after]} {
  utl::error FLW 944 "misses remain after the ECO, see $report"
}
