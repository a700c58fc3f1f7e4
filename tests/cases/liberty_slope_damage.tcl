# Bad input for scripts/check_liberty.tcl: a copy of the view in which the clock-to-output delay of
# m_out_tvalid grows half again as fast with the load, unchanged at the SDC's 5 fF

set file [open $view]
set text [read $file]
close $file
regexp {lu_table_template\(clock_load\)[^\}]*index_2\("([^"]+)"\)} $text -> loads
set loads [lmap load [split $loads ,] {expr {double($load)}}]
set at_sdc [lsearch -exact -real $loads 5.0]

set start [string first {pin("m_out_tvalid")} $text]
foreach table {cell_rise cell_fall} {
  set position [string first $table $text $start]
  regexp -start $position -indices {values\(([^;]+)\);} $text -> range
  set rows [lmap row [regexp -all -inline {"[^"]*"} [string range $text {*}$range]] {
    set values [split [string trim $row {"}] ,]
    set reference [lindex $values $at_sdc]
    format {"%s"} [join [lmap value $values {format %.5f [expr {$value + 0.5 * ($value - $reference)}]}] ", "]
  }]
  set text [string replace $text {*}$range [join $rows ", "]]
}

set damaged [file rootname $figures]_slope.lib
set file [open $damaged w]
puts -nonewline $file $text
close $file
file copy -force [file rootname $view]_min.lib [file rootname $damaged]_min.lib
set view $damaged
