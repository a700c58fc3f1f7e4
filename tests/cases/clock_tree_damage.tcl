# Bad input for scripts/check_clock_tree.tcl: the leaf buffer of the latest register swapped for a
# slow delay cell, which moves that leaf's registers later by more than the skew margin

set latest ""
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set time [lindex $corners 1]
  if {$latest eq "" || $time > [lindex $latest 0]} {
    set latest [list $time $pin]
  }
}
lassign $latest time pin
set net [[sta::sta_to_db_pin $pin] getNet]
set leaf ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf [$iterm getInst]
  }
}
set slow [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
puts [format "clock_tree_damage: %s (%s) drives the latest register %s at %.1f ps, becomes %s" [$leaf getName] \
  [[$leaf getMaster] getName] [get_full_name $pin] [sta::time_sta_ui $time] [$slow getName]]
$leaf swapMaster $slow
