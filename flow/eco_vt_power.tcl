# Standard-cell leakage at TT of the routed database, after and before the Vt step

foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

# design_power gives internal, switching, leakage and total for the design, then for the register,
# logic, clock, macro and pad groups. Leakage takes no activity or parasitics.
proc cell_leakage_mw {} {
  set power [sta::design_power [sta::cmd_scene]]
  return [expr {1e3 * ([lindex $power 2] - [lindex $power 18] - [lindex $power 22])}]
}

set after [cell_leakage_mw]
set swaps [open $::env(RESULTS_DIR)/5_4_eco_vt_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name master now
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $now} {
    utl::error FLW 955 "swap list does not match the database at $name"
  }
  $inst swapMaster [$db findMaster $master]
  incr count
}
close $swaps
set before [cell_leakage_mw]

set line [format "vt: standard-cell leakage at TT %.4f mW to %.4f mW (%d swaps undone to read it)" \
  $before $after $count]
utl::info FLW 956 $line
set out [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
puts $out $line
close $out
