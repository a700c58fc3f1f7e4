# Gate for CI after global placement: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# Constraints that match nothing
foreach sdc [list $::env(ORXEQ_SDC) $::env(ORXEQ_SHIFT_SDC)] {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set misses [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $text]
  if {$misses} {
    lappend failures "[file tail $sdc]: $misses warnings while reading"
  }
}

# Unconstrained endpoints, in the functional mode
read_sdc $::env(ORXEQ_SDC)
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [utl::teeStringEnd]
if {[regexp {There are ([0-9]+) unconstrained endpoints} $text -> count]} {
  lappend failures "$count unconstrained endpoints"
}
if {[regexp -line {^Warning: .*$} $text line]} {
  lappend failures "check_setup: $line"
}

# Macros
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 12} {
  lappend failures "[expr {[llength $boxes] / 2}] macros, expected 6"
}

# Supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  lappend failures "$open supply pins unconnected"
}
# Cells are not legal yet, so only the grid, macros and taps are traced in metal.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS flow checks on [file tail $::env(ODB)]"
