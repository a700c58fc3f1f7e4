# Die, rows and pins of a routed orxeq, as a DEF for the frozen check

read_db $::env(ODB)
set out $::env(FROZEN_DEF)
set full [file rootname $out]_full.def
write_def $full

# Sections kept
# The rows set the core outline. The PINS section keeps every signal pin and the M7 supply straps as
# written, and every other line of the full DEF is dropped.
set file [open $full]
set kept {}
set in_pins 0
set rows 0
set pins 0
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
set file [open $out w]
puts $file [join $kept "\n"]
close $file
puts "write_frozen_def: $rows rows and $pins pins of [file tail $::env(ODB)] in $out"
