# Items of one project check that signoff/pending lists, as rows keyed CHECK/ITEM

set ::pending_file [file join [file dirname [file normalize [info script]]] .. signoff pending]

proc pending_items {check} {
  if {[catch {open $::pending_file} file]} {
    puts "$check: FAIL, cannot read $::pending_file"
    exit 1
  }
  set items {}
  foreach line [split [read $file] \n] {
    if {[regexp {^([^/\s]+)/(\S+)\s} $line -> name item] && $name eq $check} {
      lappend items $item
    }
  }
  close $file
  return $items
}
