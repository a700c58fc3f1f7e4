# Clock tree go or no-go before routing, one corner a session

source [file join [file dirname [file normalize [info script]]] clock_session.tcl]
puts "check_cts: $corner, [file tail $::env(ODB)]"

# Release 1.0 figures
set reference {}
set file [open $::env(CTS_REFERENCE)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 3 && ![string match #* $line]} {
    dict set reference {*}$line
  }
}
close $file

# A damage is applied before the parasitics are estimated, so that a moved cell gets its new wires.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

# Parasitics as the tree stage estimates them
read_clock_parasitics check_cts
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Open items
# A miss listed in signoff/pending as check-cts/ITEM is printed as open and does not make a NO-GO.
# A listed item that passes fails, and so does a listed item of this corner that no item matches.
source [file join [file dirname [file normalize [info script]]] pending_items.tcl]
set pending [pending_items check-cts]

set items 0
set failures 0
set open 0
set judged {}
proc judge {item pass text} {
  incr ::items
  lappend ::judged $item
  set listed [expr {$item in $::pending}]
  if {$pass && $listed} {
    puts "check_cts: FAIL $text (passes, but signoff/pending lists check-cts/$item)"
    incr ::failures
  } elseif {$listed} {
    puts "check_cts: open $text (listed in signoff/pending)"
    incr ::open
  } elseif {$pass} {
    puts "check_cts: PASS $text"
  } else {
    puts "check_cts: FAIL $text"
    incr ::failures
  }
}

proc reference_figure {corner name} {
  if {[dict exists $::reference $corner $name]} {
    return [dict get $::reference $corner $name]
  }
  return ""
}

# Insertion and skew
# Insertion is the mean latency over a clock's registers, skew the spread over all its clock pins
# with the SRAMs. Insertion must stay within 5 ps of release 1.0's tree at the same stage.
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set pins [::clock_arrival::latencies {}]
set figures {}
foreach clock {clk lite_clk} {
  if {![dict exists $registers $clock] || ![dict exists $pins $clock]} {
    judge $corner-$clock-insertion 0 "$corner $clock reaches no register"
    continue
  }
  set values {}
  dict for {pin corners} [dict get $registers $clock] {
    lappend values [sta::time_sta_ui [lindex $corners 1]]
  }
  set insertion [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set times [lsort -real [lmap {pin corners} [dict get $pins $clock] {sta::time_sta_ui [lindex $corners 1]}]]
  set skew [expr {[lindex $times end] - [lindex $times 0]}]
  lappend figures [format "%s %s_insertion %.1f" $corner $clock $insertion]

  set old [reference_figure $corner ${clock}_insertion]
  if {$old eq ""} {
    judge $corner-$clock-insertion 0 [format "%s %s insertion %.1f ps, no figure of release 1.0" $corner $clock $insertion]
  } else {
    judge $corner-$clock-insertion [expr {abs($insertion - $old) <= 5.0}] [format "%s %s insertion %.1f ps, release 1.0 %.1f ps, %+.1f ps (limit 5)" \
      $corner $clock $insertion $old [expr {$insertion - $old}]]
  }
  judge $corner-$clock-skew [expr {$skew <= 80.0}] [format "%s %s skew %.1f ps over %d clock pins (limit 80)" $corner $clock $skew \
    [llength $times]]
}

# Clock slew and clock power at TT
if {$corner eq "tt"} {
  lassign [clock_pin_slew] worst worst_pin over count
  judge tt-clock-slew [expr {$over == 0}] [format "tt clock slew %.1f ps worst (%s), %d pins over 60" $worst $worst_pin $over]

  # Workload activity
  # A clock gate's branch must count only in the cycles where the gate is open, so the activity
  # comes from the workload simulation of this database's netlist (ACTIVITY). Pins that the file
  # does not name keep the default activity. More than 5% of them makes the figure worthless.
  namespace eval ::so {}
  set power ""
  if {![info exists ::env(ACTIVITY)] || ![file readable $::env(ACTIVITY)]} {
    judge tt-clock-power 0 "tt clock power: no workload activity file"
  } elseif {[catch {source $::env(ACTIVITY)} message]} {
    judge tt-clock-power 0 "tt clock power: workload activity unreadable ($message)"
  } else {
    set pins 0
    set unannotated 0
    foreach inst [sta::network_leaf_instances] {
      if {[$inst liberty_cell] eq "NULL"} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
          continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
          incr unannotated
        }
      }
    }
    set share [expr {$pins ? 100.0 * $unannotated / $pins : 100.0}]
    puts [format "check_cts: %d of %d pins without workload activity (%.1f%%)" $unannotated $pins $share]

    set report [file join [file dirname $::env(CTS_FIGURES)] power_[file rootname [file tail $::env(CTS_FIGURES)]].txt]
    report_power -digits 6 > $report
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[llength $line] >= 5 && [lindex $line 0] in {Clock Macro Total}} {
        dict set groups [lindex $line 0] [lindex $line 4]
      }
    }
    close $file
    if {$share > 5.0} {
      judge tt-clock-power 0 [format "tt clock power: %.1f%% of the pins have no workload activity (limit 5)" $share]
    } elseif {![info exists groups] || [dict size $groups] != 3} {
      judge tt-clock-power 0 "tt clock power: Clock, Macro or Total missing from the power report"
    } else {
      set power [expr {1e3 * [dict get $groups Clock]}]
      set cells [expr {1e3 * ([dict get $groups Total] - [dict get $groups Macro])}]
      puts [format "check_cts: tt standard-cell power %.3f mW at the workload, placement estimate (not judged)" $cells]
      lappend figures [format "tt clock_power_mw %.3f" $power] [format "tt cell_power_mw %.3f" $cells]
    }
  }

  # Clock network against 1.0
  # The clock group holds the tree buffers, the clock gates and the pad chain, not the registers.
  if {$power ne ""} {
    set old [reference_figure tt clock_power_mw]
    if {$old eq ""} {
      judge tt-clock-power 0 [format "tt clock power %.3f mW, no figure of release 1.0" $power]
    } else {
      judge tt-clock-power [expr {round($power * 1000) <= round($old * 1000)}] \
        [format "tt clock power %.3f mW at the workload, release 1.0 %.3f mW" $power $old]
    }
  }
}

# Figures in the reference's form
set file [open $::env(CTS_FIGURES) w]
puts $file [join $figures \n]
close $file

set expected [expr {$corner eq "tt" ? 6 : 4}]
if {$items != $expected} {
  puts "check_cts: FAIL $corner judged $items of $expected items"
  exit 1
}
foreach item $pending {
  if {[string match $corner-* $item] && $item ni $judged} {
    puts "check_cts: FAIL signoff/pending lists check-cts/$item, which no item of the check matches"
    incr failures
  }
  if {![regexp {^(ss|tt|ff)-} $item]} {
    puts "check_cts: FAIL signoff/pending lists check-cts/$item, which names no corner"
    incr failures
  }
}
if {$failures} {
  puts "check_cts: $corner FAIL, $failures of $items items"
  exit 1
}
puts "check_cts: $corner PASS, $items items, $open of them open"
