# Root pad trim on the routed database, timed on the SPEF of the stage's first check
#
# The tree stage sizes each root pad from placement estimates, and the extracted trees come out a
# few ps off (route-11: lite_clk 10 ps short). Vt twins of the pad buffers keep every wire, so the
# pads are trimmed here, before the ECO rounds time and repair the layout.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set ::clock_tree_built 1
source $::env(ORXEQ_SDC)
source [file join [file dirname [info script]] scan_en_free.tcl]
source [file join [file dirname [info script]] crossing_margin.tcl]
source [file join [file dirname [info script]] eco_figures.tcl]
set_propagated_clock [all_clocks]
spef_figures $::env(RESULTS_DIR)/5_4_eco_round0.spef

set block [ord::get_db_block]
set db [ord::get_db]

# Slow-corner latency of a clock at a pin, and its mean over the registers, SRAMs left out, in ps
proc latency {pin clock} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock slow]} {
    utl::error FLW 962 "$clock does not reach [get_full_name $pin]"
  }
  return [expr {1e12 * [dict get $found $clock slow]}]
}

proc mean_insertion {clock} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set sum 0.0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  return [expr {1e12 * $sum / [dict size $latencies]}]
}

proc stage_delay {inst clock} {
  expr {[latency [get_pins [$inst getName]/Y] $clock] - [latency [get_pins [$inst getName]/A] $clock]}
}

# Pad chain of a clock, from its port
proc pad_chain {clock} {
  set pads {}
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  while 1 {
    set loads [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? [continue] : [$load getInst]}}]
    if {[llength $loads] != 1 || ![string match ${clock}_pad_* [[lindex $loads 0] getName]]} {
      return $pads
    }
    lappend pads [lindex $loads 0]
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
}

# Every choice of one master for each pad, as lists of masters
proc choices {options} {
  set result {{}}
  foreach masters $options {
    set result [concat {*}[lmap partial $result {lmap master $masters {list {*}$partial $master}}]]
  }
  return $result
}

# Trim
# Each pad's stage delay is read in every Vt of its size. The choice whose predicted mean insertion
# comes nearest the target is applied and measured, and the choice is made once more with that
# error added. Of two choices within 0.05 ps of each other the first is kept, which is the one with
# the routed masters where that is among them. The target is 350 ps, or clk's trimmed insertion for lite_clk where that is longer,
# as in the tree stage.
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set target 350.0
foreach clock {clk lite_clk} {
  set pads [pad_chain $clock]
  if {[llength $pads] == 0} {
    utl::error FLW 963 "$clock has no pad chain"
  }
  set before [mean_insertion $clock]
  set options {}
  set delays {}
  foreach pad $pads {
    set original [$pad getMaster]
    set size [regsub {_ASAP7_75t_(R|L|SL)$} [$original getName] ""]
    set masters [list [$original getName]]
    dict set delays [$pad getName] [$original getName] [stage_delay $pad $clock]
    foreach vt {R L SL} {
      set master [$db findMaster ${size}_ASAP7_75t_$vt]
      if {$master eq "NULL" || $master eq $original || [$master getWidth] != [$original getWidth]
          || [$master getHeight] != [$original getHeight]} {
        continue
      }
      $pad swapMaster $master
      dict set delays [$pad getName] [$master getName] [stage_delay $pad $clock]
      lappend masters [$master getName]
    }
    $pad swapMaster $original
    lappend options $masters
  }
  set base $before
  foreach pad $pads {
    set base [expr {$base - [dict get $delays [$pad getName] [[$pad getMaster] getName]]}]
  }
  foreach round {1 2} {
    set best ""
    foreach choice [choices $options] {
      set predicted $base
      foreach pad $pads master $choice {
        set predicted [expr {$predicted + [dict get $delays [$pad getName] $master]}]
      }
      if {$best eq "" || abs($predicted - $target) < abs([lindex $best 0] - $target) - 0.05} {
        set best [list $predicted $choice]
      }
    }
    foreach pad $pads master [lindex $best 1] {
      $pad swapMaster [$db findMaster $master]
    }
    set insertion [mean_insertion $clock]
    set base [expr {$base + $insertion - [lindex $best 0]}]
  }
  set line [format "%s: mean insertion %.1f ps routed, %.1f ps after the trim, pads %s" $clock $before $insertion \
    [join [lmap pad $pads {regsub {_ASAP7_75t} [[$pad getMaster] getName] ""}] " "]]
  utl::info FLW 964 $line
  set out [open $report a]
  puts $out "trim: $line"
  close $out
  set target [expr {max($target, $insertion)}]
}

# Vt swaps keep every wire, so the database is written as it was routed, with the new masters.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
