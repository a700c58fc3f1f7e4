# Placed timing at SS in func mode, worst paths by unit

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
read_sdc $::env(ORXEQ_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
puts "slew violations [sta::max_slew_violation_count]"
puts "capacitance violations [sta::max_capacitance_violation_count]"

# Worst paths by unit
# The unit is the first level of the instance name, or top for the block's own cells and ports.
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return top
}
set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
set worst {}
foreach end $ends {
  set slack [$end slack]
  set path [$end path]
  set start ""
  foreach pin [$path pins] {
    set name [get_full_name $pin]
    if {[regexp {/G?CLK$} $name] || [get_ports -quiet $name] ne "" && [get_clocks -quiet $name] ne ""} {
      break
    }
    set start $name
  }
  set finish [get_full_name [$end pin]]
  set key "[unit_of $start] -> [unit_of $finish]"
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $start $finish [expr {[dict exists $worst $key] ? [lindex [dict get $worst $key] 3] + 1 : 1}]]
  } else {
    dict set worst $key [lreplace [dict get $worst $key] 3 3 [expr {[lindex [dict get $worst $key] 3] + 1}]]
  }
}
puts "\nViolating endpoints by unit (start -> end), worst first"
puts [format "%-40s %10s %8s  %s" "units" "WNS (ps)" "count" "worst path"]
set rows {}
dict for {key value} $worst {
  lappend rows [concat [list $key] $value]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row key slack start finish count
  puts [format "%-40s %10.1f %8d  %s -> %s" $key [sta::time_sta_ui $slack] $count $start $finish]
}

# Three worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1

# Threshold voltage share
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "\nSLVT cells %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
