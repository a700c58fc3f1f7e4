# Bad input for scripts/check_sync_latency.tcl: sync_n_o[5] fed from the south stage, past the north
# stage flop

set block [ord::get_db_block]
set net [[$block findBTerm {sync_n_o[5]}] getNet]
while {1} {
  set output ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set inst [$output getInst]
  if {[[$inst getMaster] isSequential]} {
    break
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
}

set north [$output getNet]
set south [[$inst findITerm D] getNet]
foreach iterm [$north getITerms] {
  if {$iterm ne $output} {
    $iterm disconnect
    $iterm connect $south
  }
}
foreach bterm [$north getBTerms] {
  $bterm disconnect
  $bterm connect $south
}
puts "sync_latency_damage: the loads of [$inst getName] moved onto its D net [$south getName]"
