# Hand-off views of the routed block: LEF abstract and pin order

set out $::env(HANDOFF_DIR)
file mkdir $out
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LEF
# The abstract covers every occupied layer with one obstruction, pins included, so a router sees no
# access to them and the M5 sync pins look blocked to a neighbour. Each pin shape is therefore cut
# out of its layer's obstruction, widened by the layer's minimum spacing, which the layout keeps
# free of other metal.
set lef $out/orxeq.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set lines [split [read $file] "\n"]
close $file

# Lengths in nm, the LEF's own resolution
proc nm {microns} {
  return [expr {round($microns * 1000)}]
}

set cuts {}
set section ""
set layer ""
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)} $line]} {
    set section pin
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*END (\S+)} $line]} {
    if {$section eq "pin"} {
      set section ""
    }
  }
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
  } elseif {$section eq "pin" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    set spacing [expr {round([[[$block getTech] findLayer $layer] getSpacing] * 1000.0 / $dbu)}]
    dict lappend cuts $layer [list [expr {[nm $x0] - $spacing}] [expr {[nm $y0] - $spacing}] \
      [expr {[nm $x1] + $spacing}] [expr {[nm $y1] + $spacing}]]
  }
}

# The rest of a rectangle once the cut-outs are taken away, as rectangles: upright strips between
# the cut-outs' x edges, merged where neighbouring strips are open over the same heights.
proc uncut {outline boxes} {
  lassign $outline left bottom right top
  set xs [list $left $right]
  foreach box $boxes {
    lassign $box x0 - x1 -
    lappend xs [expr {max($left, min($right, $x0))}] [expr {max($left, min($right, $x1))}]
  }
  set xs [lsort -integer -unique $xs]
  set strips {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set closed {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1} {
        lappend closed [list [expr {max($bottom, $by0)}] [expr {min($top, $by1)}]]
      }
    }
    set open {}
    set y $bottom
    foreach span [lsort -integer -index 0 $closed] {
      lassign $span y0 y1
      if {$y0 >= $y1} {
        continue
      }
      if {$y0 > $y} {
        lappend open [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} {
      lappend open [list $y $top]
    }
    if {[llength $strips] && [lindex $strips end 2] eq $open && [lindex $strips end 1] == $x0} {
      lset strips end 1 $x1
    } else {
      lappend strips [list $x0 $x1 $open]
    }
  }
  set rects {}
  foreach strip $strips {
    lassign $strip x0 x1 open
    foreach span $open {
      lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
    }
  }
  return $rects
}

set written {}
set section ""
set layer ""
set opened 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  }
  if {$section eq "obs" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
  } elseif {$section eq "obs" && [dict exists $cuts $layer] \
      && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
    set outline [lmap value [list $x0 $y0 $x1 $y1] {nm $value}]
    foreach rect [uncut $outline [dict get $cuts $layer]] {
      lappend written [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}[lmap value $rect {expr {$value / 1000.0}}]]
      incr opened
    }
    continue
  }
  lappend written $line
}
set file [open $lef w]
puts -nonewline $file [join $written "\n"]
close $file
puts "handoff: [dict size $cuts] layers of the abstract opened around their pins, $opened obstruction rectangles"

# Pin order
# One row a signal pin, edge by edge (west, north, east, south) and along each edge (west and east
# from north to south, south and north from west to east), with the pin's layer and centre. The sort
# along the edge comes first, and the stable sort by edge keeps that order.
set rows {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set rank 0
    set key [expr {-$y}]
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set rank 2
    set key [expr {-$y}]
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set rank 3
    set key $x
  } else {
    set edge north
    set rank 1
    set key $x
  }
  lappend rows [list $rank $key $edge [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
}
set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]
set file [open $out/orxeq_pins.csv w]
puts $file "pin,direction,edge,layer,x_um,y_um"
foreach row $rows {
  lassign $row - - edge name direction layer x y
  puts $file [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
}
close $file
puts "handoff: [llength $rows] signal pins, LEF and pin order in $out"
