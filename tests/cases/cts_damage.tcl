# Bad input for scripts/check_cts.tcl: the feed buffer of the clock gate with the largest bank
# swapped for a slow delay cell, which makes that bank late against the rest of the tree

set largest ""
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set registers 0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential]} {
        incr registers
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
  if {$largest eq "" || $registers > [lindex $largest 0]} {
    set largest [list $registers $gate]
  }
}

lassign $largest registers gate
set feed ""
foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set feed [$iterm getInst]
  }
}
set slow [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
puts [format "cts_damage: %s (%d registers) fed by %s (%s), which becomes %s" [$gate getName] $registers \
  [$feed getName] [[$feed getMaster] getName] [$slow getName]]
$feed swapMaster $slow
