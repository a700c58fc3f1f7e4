# Bad input for scripts/check_liberty.tcl: a copy of the view in which sync_n_o[5] rises 20 ps later

set file [open $view]
set text [read $file]
close $file
set start [string first {pin("sync_n_o[5]")} $text]
set table [string first cell_rise $text $start]
regexp -start $table -indices {values\(([^;]+)\);} $text -> range
set rows [lmap row [regexp -all -inline {"[^"]*"} [string range $text {*}$range]] {
  set values [split [string trim $row {"}] ,]
  format {"%s"} [join [lmap value $values {format %.5f [expr {$value + 20.0}]}] ", "]
}]
set text [string replace $text {*}$range [join $rows ", "]]

set damaged [file rootname $figures]_damaged.lib
set file [open $damaged w]
puts -nonewline $file $text
close $file
file copy -force [file rootname $view]_min.lib [file rootname $damaged]_min.lib
set view $damaged
