# orxeq instances stacked in a column by abutment, on the hand-off LEF

set lef $::env(COLUMN_LEF)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}
read_lef $::env(TECH_LEF)
read_lef $lef
read_liberty $::env(VIEW)
read_verilog $::env(COLUMN_NETLIST)
link_design $::env(COLUMN_TOP)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set master [[ord::get_db] findMaster orxeq]
set width [$master getWidth]
set height [$master getHeight]
set failures {}
proc result {pass item detail} {
  puts [format "check_column: %-4s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $detail]
  if {!$pass} {
    lappend ::failures $item
  }
}

# Shapes of a master pin as {layer x0 y0 x1 y1}
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc overlaps {a b} {
  lassign $a - ax0 ay0 ax1 ay1
  lassign $b - bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

proc bloat {shape amount} {
  lassign $shape layer x0 y0 x1 y1
  return [list $layer [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

# True when an obstruction on the pin's layer lies within one spacing of the pin shape
proc obstructed {shape obstructions} {
  set reach [bloat $shape [[$::tech findLayer [lindex $shape 0]] getSpacing]]
  foreach obstruction $obstructions {
    if {[lindex $obstruction 0] eq [lindex $shape 0] && [overlaps $obstruction $reach]} {
      return 1
    }
  }
  return 0
}

# Sync pins of the LEF
# Each south pin must have its north partner at equal x and layer, on the opposite edge.
set sync {}
set unpaired {}
for {set bit 0} {$bit < 40} {incr bit} {
  foreach name [list "sync_s_i\[$bit\]" "sync_n_o\[$bit\]"] side {south north} {
    set mterm [$master findMTerm $name]
    set shapes [expr {$mterm eq "NULL" ? {} : [pin_shapes $mterm]}]
    if {[llength $shapes] != 1} {
      lappend unpaired "$name has [llength $shapes] shapes"
      continue
    }
    dict set sync $bit $side [lindex $shapes 0]
  }
  if {![dict exists $sync $bit south] || ![dict exists $sync $bit north]} {
    continue
  }
  lassign [dict get $sync $bit south] south_layer south_x0 south_y0 south_x1 south_y1
  lassign [dict get $sync $bit north] north_layer north_x0 north_y0 north_x1 north_y1
  if {$south_layer ne $north_layer || $south_x0 != $north_x0 || $south_x1 != $north_x1} {
    lappend unpaired "bit $bit at $south_layer [expr {$south_x0 / 1000.0}] and $north_layer [expr {$north_x0 / 1000.0}]"
  } elseif {$south_y0 != 0 || $north_y1 != $height} {
    lappend unpaired "bit $bit off its edge"
  }
}
set layers [lsort -unique [lmap {bit sides} $sync {lindex [dict get $sides south] 0}]]
result [expr {![llength $unpaired]}] "sync pins in the LEF" \
  [expr {[llength $unpaired] ? [lrange $unpaired 0 4] : "40 pairs at equal x and layer ($layers), south and north edge"}]

# Obstructions of the LEF
set obstructions {}
foreach box [$master getObstructions] {
  lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked {}
dict for {bit sides} $sync {
  dict for {side shape} $sides {
    if {[obstructed $shape $obstructions]} {
      lappend blocked "$side $bit"
    }
  }
}
result [expr {![llength $blocked]}] "sync pins unobstructed" \
  [expr {[llength $blocked] ? "[llength $blocked] pins under an obstruction, [lrange $blocked 0 4]" : "no obstruction within a spacing of the 80 pins"}]

# Column order
# The bottom instance takes the top's sync_s_i, and each next one the sync_n_o of the one below.
set order {}
set net [[$block findBTerm {sync_s_i[0]}] getNet]
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq {sync_s_i[0]}} {
      set next [$iterm getInst]
    }
  }
  if {$next eq "" || $next in $order} {
    break
  }
  lappend order $next
  set net [[$next findITerm {sync_n_o[0]}] getNet]
  if {$net eq "NULL"} {
    break
  }
}
set count [llength [$block getInsts]]
if {[llength $order] != $count || $count < 2} {
  puts "check_column: FAIL, [llength $order] of $count instances of $::env(COLUMN_TOP) on one sync chain"
  exit 1
}
puts "check_column: $count instances from south to north, [lmap inst $order {$inst getName}]"

# Placement by abutment
$block setDieArea [odb::new_Rect 0 0 $width [expr {$count * $height}]]
set row 0
foreach inst $order {
  $inst setOrient R0
  $inst setLocation 0 [expr {$row * $height}]
  $inst setPlacementStatus FIRM
  incr row
}
if {[info procs damage_placement] ne ""} {
  damage_placement
}

# A master shape where the instance puts it, in orientation N
proc placed {inst shape} {
  lassign $shape layer x0 y0 x1 y1
  set box [$inst getBBox]
  set dx [$box xMin]
  set dy [$box yMin]
  return [list $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

# Sync pins between neighbours
# Bit i leaving one instance must touch bit i entering the one above along the whole width of the
# pin, on the same layer, and be the same net in the netlist.
set apart {}
foreach lower [lrange $order 0 end-1] upper [lrange $order 1 end] {
  for {set bit 0} {$bit < 40} {incr bit} {
    if {![dict exists $sync $bit south] || ![dict exists $sync $bit north]} {
      lappend apart "bit $bit missing"
      continue
    }
    lassign [placed $lower [dict get $sync $bit north]] north_layer north_x0 - north_x1 north_y1
    lassign [placed $upper [dict get $sync $bit south]] south_layer south_x0 south_y0 south_x1 -
    set north_net [[$lower findITerm "sync_n_o\[$bit\]"] getNet]
    set south_net [[$upper findITerm "sync_s_i\[$bit\]"] getNet]
    if {$north_layer ne $south_layer || $north_x0 != $south_x0 || $north_x1 != $south_x1 || $north_y1 != $south_y0} {
      lappend apart [format "%s to %s bit %d (%.3f on %s, %.3f on %s)" [$lower getName] [$upper getName] $bit \
        [expr {$north_x0 / 1000.0}] $north_layer [expr {$south_x0 / 1000.0}] $south_layer]
    } elseif {$north_net ne $south_net} {
      lappend apart "[$lower getName] to [$upper getName] bit $bit on two nets"
    }
  }
}
set pairs [expr {40 * ([llength $order] - 1)}]
result [expr {![llength $apart]}] "sync pins abut" \
  [expr {[llength $apart] ? "[llength $apart] of $pairs pairs apart, [lrange $apart 0 2]" : "$pairs pairs touch on M5 along their width"}]

# Obstructions across the column
set placed_obstructions {}
foreach other $order {
  foreach obstruction $obstructions {
    if {[lindex $obstruction 0] in $layers} {
      dict lappend placed_obstructions [$other getName] [placed $other $obstruction]
    }
  }
}
set blocked {}
foreach inst $order {
  dict for {bit sides} $sync {
    dict for {side shape} $sides {
      dict for {other boxes} $placed_obstructions {
        if {[obstructed [placed $inst $shape] $boxes]} {
          lappend blocked "[$inst getName] $side $bit by $other"
        }
      }
    }
  }
}
result [expr {![llength $blocked]}] "column unobstructed" \
  [expr {[llength $blocked] ? "[llength $blocked] sync pins under an obstruction, [lrange $blocked 0 2]" : "no obstruction of any instance on the sync pins"}]

# Supply pins between neighbours
# Every M7 strap of one instance must continue in the one above at the same x and on the same net.
# The straps end short of the north and south edges, so each gap is reported.
set straps {}
foreach inst $order {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [pin_shapes $mterm] {
      if {[lindex $shape 0] eq "M7"} {
        dict lappend straps [$inst getName] [list [$mterm getName] {*}[lrange [placed $inst $shape] 1 end]]
      }
    }
  }
}
set misaligned {}
set gaps {}
set matched 0
foreach lower [lrange $order 0 end-1] upper [lrange $order 1 end] {
  set lower_straps [dict get $straps [$lower getName]]
  set upper_straps [dict get $straps [$upper getName]]
  foreach strap $lower_straps {
    lassign $strap net x0 - x1 y1
    set partner ""
    foreach other $upper_straps {
      lassign $other other_net other_x0 other_y0 other_x1 -
      if {$other_x0 < $x1 && $other_x1 > $x0} {
        if {$other_net ne $net || $other_x0 != $x0 || $other_x1 != $x1} {
          lappend misaligned [format "%s %s at %.3f meets %s %s at %.3f" [$lower getName] $net [expr {$x0 / 1000.0}] \
            [$upper getName] $other_net [expr {$other_x0 / 1000.0}]]
        } else {
          set partner $other
          lappend gaps [expr {$other_y0 - $y1}]
        }
      }
    }
    if {$partner eq ""} {
      lappend misaligned [format "%s %s at %.3f has no strap above" [$lower getName] $net [expr {$x0 / 1000.0}]]
    } else {
      incr matched
    }
  }
  if {[llength $upper_straps] != [llength $lower_straps]} {
    lappend misaligned "[$upper getName] has [llength $upper_straps] straps, [$lower getName] [llength $lower_straps]"
  }
}
set misaligned [concat [lsearch -all -inline $misaligned *meets*] [lsearch -all -inline -not $misaligned *meets*]]
set nets [lsort -unique [lmap strap [concat {*}[dict values $straps]] {lindex $strap 0}]]
set gap_text [expr {[llength $gaps] ? [format ", gap %.3f um at each boundary" [expr {[tcl::mathfunc::max {*}$gaps] / 1000.0}]] : ""}]
result [expr {![llength $misaligned] && $matched > 0 && $nets eq {VDD VSS}}] "supply pins line up" \
  [expr {[llength $misaligned] ? "[llength $misaligned] straps out of line, [lrange $misaligned 0 2]" : "$matched M7 straps of $nets line up with the instance above$gap_text"}]

if {[llength $failures]} {
  puts "check_column: FAIL, [llength $order] instances, [file tail $lef]: [join $failures {, }]"
  exit 1
}
puts "check_column: PASS, [llength $order] instances, [file tail $lef]"
