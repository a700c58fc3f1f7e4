# Hand-off views of the routed block: LEF abstract and pin order

set out $::env(HANDOFF_DIR)
file mkdir $out
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LEF
write_abstract_lef -bloat_occupied_layers $out/orxeq.lef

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
