# Repair of one ECO round on the routed database, timed on the SPEF of the round's check
#
# The check session (flow/eco_check.tcl) extracted the database that this session reads. This
# session runs no extraction, since that would rewrite the wires that it writes back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set ::clock_tree_built 1
source $::env(ORXEQ_SDC)
source [file join [file dirname [info script]] scan_en_free.tcl]
source [file join [file dirname [info script]] crossing_margin.tcl]
source [file join [file dirname [info script]] scan_mode_free.tcl]
source [file join [file dirname [info script]] eco_figures.tcl]

set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set repaired $::env(RESULTS_DIR)/5_4_eco_repaired.odb
file delete -force $repaired
set before [spef_figures $::env(RESULTS_DIR)/5_4_eco_round$round.spef]
utl::info FLW 939 [figures_line "round $round repair, read from the SPEF" $before]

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
# A Vt swap keeps the cell's footprint and pins, so its wires stand. Setup is therefore tried with Vt
# swaps alone first, and only what they leave goes to the repairs that need a new route.
# repair_design stopped on a net of the incremental global route after Vt swaps (RSZ-0074), so it runs
# only where the extraction found a slew or capacitance miss.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -verbose
if {[dict get $before slew] > 0 || [dict get $before capacitance] > 0} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Hold by Vt first
# The combinational cells of each failing hold path are slowed one Vt step at a time while the
# endpoint's hold slack rises and setup through the cell keeps the setup margin. Such swaps keep
# every wire, so only what they leave gets hold buffers, which need a route. Registers keep their
# Vt, because a slower clock-to-output moves every path that they start.
proc slower_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt] || $vt eq "R"} {
    return ""
  }
  set twin $stem[dict get {SL L L R} $vt]
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

proc pin_slack {pin min_max} {
  get_property $pin slack_$min_max
}

# Hold margin
# Hold buffers need a route of the whole design, which cost route-12 4.3 ps of hold at FF: its
# repair aimed at 14 ps and the next check read 9.7 ps, under the floor, so a second repair and
# route followed. The repair therefore aims 5 ps above the flow's margin.
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) + 5}]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_swaps 0
# The paths are read first, since a swap invalidates the timer's path objects. A path's pins run
# from its endpoint back through the launch clock to its source, and only those ahead of the
# startpoint are taken, so the clock tree keeps its cells.
set failing {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  set outputs {}
  foreach pin [[$path_end path] pins] {
    if {$pin eq $start} {
      break
    }
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
      lappend outputs $pin
    }
  }
  lappend failing [$path_end pin] $outputs
}
foreach {endpoint outputs} $failing {
  set slack [pin_slack $endpoint min]
  foreach pin $outputs {
    if {$slack >= $hold_margin} {
      break
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $cell]} {
      continue
    }
    while {[set twin [slower_twin $cell]] ne ""} {
      replace_cell $inst $twin
      set after [pin_slack $endpoint min]
      if {$after <= $slack || [pin_slack $pin max] < $setup_margin} {
        replace_cell $inst $cell
        break
      }
      incr hold_swaps
      utl::info FLW 975 [format "%s %s to %s, hold at %s %.1f to %.1f ps" $name $cell $twin \
        [get_full_name $endpoint] $slack $after]
      set cell $twin
      set slack $after
      if {$slack >= $hold_margin} {
        break
      }
    }
  }
}
utl::info FLW 974 "[expr {[llength $failing] / 2}] endpoints below the hold margin, $hold_swaps Vt swaps for hold"

repair_timing -hold -hold_margin $hold_margin -verbose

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
# A net changes when it is on a new, removed, resized or moved cell, or when a pin joined or left
# it, as after a hold buffer, a pin swap or a load split. Its wires come off here, so that
# incremental global route gives it new guides. The other nets of a cell whose pin moved to another
# net, such as its clock, keep theirs.
proc touch {net_names} {
  foreach net_name $net_names {
    dict set ::touched $net_name 1
  }
}

# Masters that differ only in their Vt, with the same size
proc vt_twins {first second} {
  set pattern {_ASAP7_75t_(R|L|SL)$}
  set db [ord::get_db]
  set one [$db findMaster $first]
  set two [$db findMaster $second]
  expr {[regsub $pattern $first ""] eq [regsub $pattern $second ""]
    && [$one getWidth] == [$two getWidth] && [$one getHeight] == [$two getHeight]}
}

set changed_cells 0
set vt_swaps 0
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
  if {[lrange $was 1 end] eq [lrange $now 1 end] && [vt_twins [lindex $was 0] [lindex $now 0]]} {
    incr vt_swaps
    continue
  }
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
set changes "round $round: $changed_cells cells changed ($vt_swaps Vt swaps), $changed_nets nets to route again"
utl::info FLW 943 $changes
set out [open $report a]
puts $out "repair: $changes"
close $out
global_route -end_incremental

# Vt swaps alone: no route, the wires stand
if {$changed_nets == 0} {
  finish_eco
  exit
}

# Nets to route
# Every net keeps its global-route guides, which incremental global route renewed for the changed
# nets. The route step takes every wire off and routes the whole design along them.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"
      || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr unrouted
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 945 "net [$net getName] has neither wires nor guides"
  }
}
utl::info FLW 946 "$unrouted nets without wires go to the detailed router"

# Hand-over to the route step
# The detailed route runs in an OpenROAD of its own (flow/eco_route.tcl), without the parasitics and
# the incremental global route of this session in memory.
orfs_write_db $repaired
