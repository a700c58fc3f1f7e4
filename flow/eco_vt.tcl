# Vt recovery by slack on the routed database, timed on the SPEF of the stage's last check

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set ::clock_tree_built 1
source $::env(ORXEQ_SDC)
source [file join [file dirname [info script]] scan_en_free.tcl]
source [file join [file dirname [info script]] eco_figures.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set started [clock seconds]

# Cells between a port and its first register or macro
# Their delays are the port arcs of the block's views, which the SoC was timed against, so they
# keep their Vt.
set port_cells {}
set queue {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] in {INPUT OUTPUT}} {
    lappend queue [list $net [$bterm getIoType]]
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] net direction
  foreach iterm [$net getITerms] {
    set toward [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {!$toward || [dict exists $port_cells [$inst getName]] || [$master isBlock] || [$master isSequential]} {
      continue
    }
    dict set port_cells [$inst getName] 1
    foreach next [$inst getITerms] {
      set onward [expr {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]}]
      if {$onward && [$next getNet] ne "NULL"} {
        lappend queue [list [$next getNet] $direction]
      }
    }
  }
}

# Candidates
# A cell qualifies when its twin one Vt higher has the same size and none of its pins is on a clock
# net, which leaves out the clock tree, the clock gates, every register and the SRAMs. Cells that
# DONT_USE_CELLS bars (the xp sizes) qualify too, because the twin keeps the routed cell's pins.
proc higher_vt {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

set eligible {}
set cells 0
set slvt_before 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_before
  }
  if {[dict exists $port_cells [$inst getName]] || [$inst isDoNotTouch] || [string match ICG* $name]} {
    continue
  }
  set twin [$db findMaster [higher_vt $name]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {!$on_clock} {
    dict set eligible [$inst getName] $name
  }
}
utl::info FLW 950 "Vt recovery: [dict size $eligible] of $cells cells may change Vt,\
  [dict size $port_cells] port cells kept"

# Timing before the swaps
set before [spef_figures $::env(RESULTS_DIR)/5_4_eco_round$round.spef]
set floors [vt_floors $before]
utl::info FLW 951 [figures_line "Vt recovery, before" $before]

# Worst setup slack through a cell, in ps, over its outputs and every corner
# The drivers of its inputs count too, since a swap changes the load on those nets.
proc pin_slack {inst iterm} {
  set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
  return [expr {$slack eq "INF" ? 1e30 : $slack}]
}

proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set worst [expr {min($worst, [pin_slack $inst $iterm])}]
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set worst [expr {min($worst, [pin_slack [$driver getInst] $driver])}]
      }
    }
  }
  return $worst
}

proc swap_cells {names} {
  foreach name $names {
    set inst [$::block findInst $name]
    $inst swapMaster [$::db findMaster [higher_vt [[$inst getMaster] getName]]]
  }
}

proc undo_cells {names} {
  foreach name $names {
    set inst [$::block findInst $name]
    set master [[$inst getMaster] getName]
    set lower [string map {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} $master]
    $inst swapMaster [$::db findMaster $lower]
  }
}

# Passes, SLVT to LVT first
# Each sweep ranks the cells of one Vt by slack, most first, then by name, and swaps them in that
# order in batches. Reading every cell's slack again after each batch would cost a full update of
# the required times, so a sweep works from its ranking and keeps a budget instead. Cells with an
# equal slack mostly share their worst path, so a sweep takes only as many of them as ECO_VT_STEP
# per cell leaves above ECO_VT_SLACK, and the rest wait for the next sweep, which ranks again. A
# batch that breaks a floor is undone and formed again at half the size, and a single cell that
# breaks one keeps its Vt.
set threshold $::env(ECO_VT_SLACK)
set step $::env(ECO_VT_STEP)
set largest $::env(ECO_VT_BATCH)
set batches 0
set undone 0
set rejected {}
foreach vt {SL L} {
  for {set sweep 1} {$sweep <= $::env(ECO_VT_SWEEPS)} {incr sweep} {
    set ranked {}
    dict for {name master} $eligible {
      set inst [$block findInst $name]
      if {[string match *_ASAP7_75t_$vt [[$inst getMaster] getName]] && ![dict exists $rejected $name]} {
        set slack [cell_slack $inst]
        if {$slack >= $threshold} {
          lappend ranked [list $name $slack]
        }
      }
    }
    set ranked [lsort -index 1 -real -decreasing [lsort -index 0 $ranked]]
    set swapped 0
    set waiting 0
    set taken {}
    set size $largest
    set position 0
    while {$position < [llength $ranked]} {
      set batch {}
      set paths {}
      set deferred 0
      set next $position
      while {$next < [llength $ranked] && [llength $batch] < $size} {
        lassign [lindex $ranked $next] name slack
        incr next
        set path [format %.3f $slack]
        set share [expr {$slack >= 1e29 ? 1e9 : int(($slack - $threshold) / $step)}]
        if {[dict exists $taken $path] && [dict get $taken $path] >= $share} {
          incr deferred
          continue
        }
        dict incr taken $path
        lappend batch $name
        lappend paths $path
      }
      if {[llength $batch] == 0} {
        incr waiting $deferred
        set position $next
        continue
      }
      swap_cells $batch
      incr batches
      set figures [timing_figures]
      set kept [within_floors $figures $floors]
      utl::info FLW 957 [format "Vt batch %d: %d cells %s, SS setup %.1f ps, FF hold %.1f ps" $batches \
        [llength $batch] [expr {$kept ? "kept" : "undone"}] [dict get $figures slow setup] [dict get $figures fast hold]]
      if {$kept} {
        incr swapped [llength $batch]
        incr waiting $deferred
        set position $next
        set size [expr {min($largest, 2 * $size)}]
        continue
      }
      undo_cells $batch
      incr undone
      foreach path $paths {
        dict incr taken $path -1
      }
      if {[llength $batch] == 1} {
        dict set rejected $batch 1
        incr waiting $deferred
        set position $next
      } else {
        set size [expr {([llength $batch] + 1) / 2}]
      }
    }
    utl::info FLW 952 "Vt recovery, $vt sweep $sweep: [llength $ranked] ranked, $swapped swapped, $waiting wait"
    if {$swapped == 0 || $waiting == 0} {
      break
    }
  }
}

# Swaps by kind
set swaps [open $::env(RESULTS_DIR)/5_4_eco_vt_swaps.txt w]
set kinds {SL-L 0 SL-R 0 L-R 0}
set slvt_after 0
dict for {name master} $eligible {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    puts $swaps "$name $master $now"
    dict incr kinds [regsub {.*_ASAP7_75t_} $master ""]-[regsub {.*_ASAP7_75t_} $now ""]
  }
}
close $swaps
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt_after
  }
}
set after [timing_figures]
if {![within_floors $after $floors]} {
  utl::error FLW 953 "Vt recovery ends below its floors: [figures_line after $after]"
}

# Figures
set lines [list \
  [format "vt: round %d, %d SLVT to LVT, %d SLVT to RVT, %d LVT to RVT, %d batches (%d undone), %d s" $round \
    [dict get $kinds SL-L] [dict get $kinds SL-R] [dict get $kinds L-R] $batches $undone \
    [expr {[clock seconds] - $started}]] \
  [format "vt: SLVT share %.2f%% to %.2f%% of %d cells" [expr {100.0 * $slvt_before / $cells}] \
    [expr {100.0 * $slvt_after / $cells}] $cells] \
  "vt: [figures_line before $before]" \
  "vt: [figures_line after $after]"]
set out [open $report a]
foreach line $lines {
  utl::info FLW 954 $line
  puts $out $line
}
close $out
set out [open $::env(RESULTS_DIR)/5_4_eco_vt.tcl w]
puts $out [list set floors $floors]
puts $out [list set before $before]
puts $out [list set after $after]
close $out

# The swaps keep every footprint and wire, and no extraction ran in this session.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
