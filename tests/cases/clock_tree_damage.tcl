# Bad input for scripts/check_clock_tree.tcl: the clock buffer with the most register clock pins
# swapped for a slow delay cell

set block [ord::get_db_block]
set slow [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set leaf ""
set most 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks > $most} {
    set leaf $inst
    set most $sinks
  }
}
puts "clock_tree_damage: [$leaf getName] ([[$leaf getMaster] getName], $most clock pins) becomes [$slow getName]"
$leaf swapMaster $slow
