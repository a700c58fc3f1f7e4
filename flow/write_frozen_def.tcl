# Die, rows, pins and SRAM macros of a routed orxeq, as a DEF for the frozen check

read_db $::env(ODB)
set out $::env(FROZEN_DEF)
set full [file rootname $out]_full.def
write_def $full

# Sections kept
# The rows set the core outline. The PINS section keeps every signal pin and the M7 supply straps as
# written. The six SRAM macros stay in place in a drop-in release, and sign-off's frozen check also
# needs at least one cell in its start view, so COMPONENTS keeps the macros alone. Every other line of
# the full DEF is dropped.
set file [open $full]
set kept {}
set in_pins 0
set rows 0
set pins 0
set macros {}
while {[gets $file line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
  }
  if {$in_pins} {
    lappend kept $line
    if {[regexp {^\s*- \S+ } $line]} {
      incr pins
    }
    set in_pins [expr {![regexp {^END PINS} $line]}]
  } elseif {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|END DESIGN)} $line]} {
    lappend kept $line
  } elseif {[regexp {^\s*- \S+ (fakeram\S*|fakeregfile\S*) .*;\s*$} $line]} {
    lappend macros $line
  } elseif {[regexp {^ROW } $line]} {
    lappend kept $line
    incr rows
  }
}
close $file
file delete $full

set block [ord::get_db_block]
set all_rows [llength [$block getRows]]
set all_pins [llength [$block getBTerms]]
if {$rows != $all_rows || $pins != $all_pins} {
  puts "write_frozen_def: FAIL, wrote $rows of $all_rows rows and $pins of $all_pins pins"
  exit 1
}
set all_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr all_macros
  }
}
if {[llength $macros] != $all_macros} {
  puts "write_frozen_def: FAIL, wrote [llength $macros] of $all_macros macros"
  exit 1
}
set pins_at [lsearch -regexp $kept {^PINS }]
set kept [linsert $kept $pins_at "COMPONENTS [llength $macros] ;" {*}$macros "END COMPONENTS"]
set file [open $out w]
puts $file [join $kept "\n"]
close $file
puts "write_frozen_def: $rows rows, $pins pins and [llength $macros] macros of [file tail $::env(ODB)] in $out"
