# Hand-off views of the routed block: LEF abstract and pin order

set out $::env(HANDOFF_DIR)
file mkdir $out
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LEF
write_abstract_lef -bloat_occupied_layers $out/orxeq.lef

# Pin order
# One row a signal pin, by edge and then along it (west and east from north to south, south and north
# from west to east), with the pin's layer and centre.
set rows {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set key [expr {-$y}]
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set key [expr {-$y}]
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set key $x
  } else {
    set edge north
    set key $x
  }
  lappend rows [list $edge $key [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
}
set rows [lsort -command {apply {{a b} {
  set edges {west 0 north 1 east 2 south 3}
  set first [expr {[dict get $edges [lindex $a 0]] - [dict get $edges [lindex $b 0]]}]
  if {$first != 0} {
    return $first
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}]
}}} $rows]
set file [open $out/orxeq_pins.csv w]
puts $file "pin,direction,edge,layer,x_um,y_um"
foreach row $rows {
  lassign $row edge - name direction layer x y
  puts $file [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
}
close $file
puts "handoff: [llength $rows] signal pins, LEF and pin order in $out"
