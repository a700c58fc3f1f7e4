# Clock gates placed with their banks

# Global placement leaves a gate where its enable logic pulls it, up to 60 um from the registers
# that it clocks (the lane gates of route-9). Each ICG is moved to the centroid of the register
# clock pins below it, through buffers, before repair and legalization, so that the tree builder
# starts each bank's tree at its bank and the enable path is repaired at the gate's final place.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set distance 0.0

foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }

  # Registers below the gate
  set count 0
  set sum_x 0
  set sum_y 0
  set nets [list [$output getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lassign [$inst getLocation] x y
        incr count
        incr sum_x $x
        incr sum_y $y
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
  if {$count == 0} {
    utl::warn FLW 961 "[$gate getName] clocks no register and stays in place"
    continue
  }

  set x [expr {max([$core xMin], min([$core xMax] - [[$gate getMaster] getWidth], $sum_x / $count))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$gate getMaster] getHeight], $sum_y / $count))}]
  lassign [$gate getLocation] old_x old_y
  set distance [expr {$distance + double(abs($x - $old_x) + abs($y - $old_y)) / [$block getDefUnits]}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr moved
}
utl::info FLW 960 [format "%d clock gates moved to their registers, %.0f um in all" $moved $distance]
