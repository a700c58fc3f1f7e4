# Every SLVT cell off the clock nets goes to LVT, as a Vt step that never read the slack would do
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name]} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {!$on_clock} {
    $inst swapMaster [[ord::get_db] findMaster [string range $name 0 end-2]L]
    incr count
  }
}
puts "damage: $count SLVT cells swapped to LVT"
