# Clock tree go or no-go before routing, one corner a session

set corner $::env(TIMING_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
read_db $::env(ODB)
puts "check_cts: $corner, [file tail $::env(ODB)]"
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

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
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

set items 0
set failures 0
proc judge {pass text} {
  incr ::items
  if {$pass} {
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
    judge 0 "$corner $clock reaches no register"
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
    judge 0 [format "%s %s insertion %.1f ps, no figure of release 1.0" $corner $clock $insertion]
  } else {
    judge [expr {abs($insertion - $old) <= 5.0}] [format "%s %s insertion %.1f ps, release 1.0 %.1f ps, %+.1f ps (limit 5)" \
      $corner $clock $insertion $old [expr {$insertion - $old}]]
  }
  judge [expr {$skew <= 80.0}] [format "%s %s skew %.1f ps over %d clock pins (limit 80)" $corner $clock $skew \
    [llength $times]]
}

# Clock slew and clock power at TT
# Power is report_power's clock group (tree buffers and clock gates) with the clocks at their own
# frequencies and every other input at an activity of 0.1.
if {$corner eq "tt"} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  judge [expr {$over == 0}] [format "tt clock slew %.1f ps worst (%s), %d pins over 60" $worst $worst_pin $over]

  set_power_activity -input -activity 0.1
  set report [file join [file dirname $::env(CTS_FIGURES)] power_[file rootname [file tail $::env(CTS_FIGURES)]].txt]
  report_power -digits 6 > $report
  set power ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "Clock" && [llength $line] >= 5} {
      set power [expr {1e3 * [lindex $line 4]}]
    }
  }
  close $file
  if {$power eq "" || ![string is double $power]} {
    judge 0 "tt clock power not found in the power report"
  } else {
    lappend figures [format "tt clock_power_mw %.3f" $power]
    set old [reference_figure tt clock_power_mw]
    if {$old eq ""} {
      judge 0 [format "tt clock power %.3f mW, no figure of release 1.0" $power]
    } else {
      judge [expr {round($power * 1000) <= round($old * 1000)}] [format "tt clock power %.3f mW, release 1.0 %.3f mW" \
        $power $old]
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
if {$failures} {
  puts "check_cts: $corner FAIL, $failures of $items items"
  exit 1
}
puts "check_cts: $corner PASS, $items items"
