# Bad input for scripts/check_column.tcl: a copy of the LEF with sync_n_o[7] one M5 track east and an
# M5 obstruction over sync_s_i[12], and the top instance of the column placed 1.088 um east, which
# puts its VSS straps over the VDD straps below

set file [open $lef]
set text [read $file]
close $file

set start [string first "PIN sync_n_o\[7\]" $text]
regexp -start $start -indices {RECT\s+[^;]+;} $text range
regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} [string range $text {*}$range] -> x0 y0 x1 y1
set text [string replace $text {*}$range [format "RECT  %.3f %s %.3f %s ;" [expr {$x0 + 0.048}] $y0 [expr {$x1 + 0.048}] $y1]]

set start [string first "PIN sync_s_i\[12\]" $text]
regexp -start $start {RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;} $text -> x0 - x1 -
set obs [string first "OBS" $text]
set layer [string first "LAYER M5 ;" $text $obs]
set text [string replace $text $layer [expr {$layer + 9}] "LAYER M5 ;\n     RECT  $x0 0 $x1 1.000 ;"]

set lef $::env(COLUMN_WORK)/orxeq_damaged.lef
set file [open $lef w]
puts -nonewline $file $text
close $file

proc damage_placement {} {
  set top [lindex $::order end]
  set box [$top getBBox]
  $top setPlacementStatus PLACED
  $top setLocation [expr {[$box xMin] + 1088}] [$box yMin]
  $top setPlacementStatus FIRM
}
