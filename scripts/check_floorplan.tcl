# Floorplan and scan targets of orxeq, held against the placed design and the flow's settings

set results $::env(RESULTS_DIR)
set placed_db $results/3_place.odb
if {![file exists $placed_db]} {
  set placed_db $results/3_3_place_gp.odb
}
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set placed_db $::env(CHECK_ODB)
}
puts "check_floorplan: [file tail $placed_db]"
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}
# Open items
# A miss listed in signoff/pending as check-floorplan/ITEM (spaces as dashes) is printed as open and
# does not fail the check. A listed item that passes fails, so that its row is removed.
source [file join [file dirname [file normalize [info script]]] pending_items.tcl]
set pending [pending_items check-floorplan]

set failures 0
set judged {}
proc result {ok item detail} {
  global failures pending judged
  lappend judged [string map {" " -} $item]
  set listed [expr {[string map {" " -} $item] in $pending}]
  if {$ok && $listed} {
    puts [format "%-6s %-28s %s" FAIL $item "$detail (passes, but signoff/pending lists it)"]
    incr failures
  } elseif {!$ok && $listed} {
    puts [format "%-6s %-28s %s" open $item "$detail (listed in signoff/pending)"]
  } else {
    puts [format "%-6s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} {
      incr failures
    }
  }
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Outline
# The die is the abstract's SIZE, so the die and not the core is held to 2:1.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
result [expr {$ratio >= 1.995 && $ratio <= 2.005}] "outline 2:1" \
  [format "die %.3f x %.3f um, ratio %.4f, %.1f um2" $die_width $die_height $ratio [expr {$die_width * $die_height}]]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Starting utilization, on the floorplan database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_1_floorplan.odb
set area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![physical_only $master]} {
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set start [expr {100.0 * $area / ($core_width * $core_height)}]
result [expr {abs($start - 56.0) <= 1.0}] "starting utilization" [format "%.2f%% (cells with scan flops and macros, target 56 +-1)" $start]

# Placed utilization
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set placed [expr {100.0 * $area / ($core_width * $core_height)}]
result 1 "placed utilization" [format "%.2f%%, %d cells" $placed $cells]
set share [expr {100.0 * $slvt / $cells}]
result [expr {$share <= 28.0}] "SLVT share" [format "%.1f%% of cells (at most 28)" $share]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
result [expr {[llength $macros] == 6}] "macro count" "[llength $macros] of 6"
set lx [um [$core xMin]]
set ly [um [$core yMin]]
set ux [um [$core xMax]]
set uy [um [$core yMax]]
set halo 2.0
set channel 14.0
foreach macro $macros {
  lassign $macro name orient x0 y0 x1 y1
  result [expr {$orient in {R0 MY MX R180}}] "orientation $name" $orient

  # Space on each side: flush, two halos to a neighbour's back, or a channel
  set west [expr {$x0 - $lx}]
  set east [expr {$ux - $x1}]
  foreach other $macros {
    lassign $other other_name - ox0 oy0 ox1 oy1
    if {$other_name eq $name || $oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    if {$ox1 <= $x0} {
      set west [expr {min($west, $x0 - $ox1)}]
    }
    if {$ox0 >= $x1} {
      set east [expr {min($east, $ox0 - $x1)}]
    }
  }
  set south [expr {$y0 - $ly}]
  set north [expr {$uy - $y1}]
  set gaps {}
  foreach side {west east south north} {
    set gap [set $side]
    if {$gap > 0.05 && $gap < $channel && abs($gap - 2 * $halo) > 0.05} {
      lappend gaps "$side [format %.2f $gap]"
    }
  }
  result [expr {![llength $gaps]}] "keep-out $name" [expr {[llength $gaps] ? "short gaps: $gaps" : "flush or at least $channel um on every side"}]

  # M4 pins face a channel of logic
  set pin_side [expr {$orient in {R0 MX} ? "west" : "east"}]
  set facing [set $pin_side]
  result [expr {$facing >= $channel}] "pins $name" [format "%s side faces %.2f um" $pin_side $facing]
}

# No cell inside a halo
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set cx0 [um [$box xMin]]
  set cy0 [um [$box yMin]]
  set cx1 [um [$box xMax]]
  set cy1 [um [$box yMax]]
  foreach macro $macros {
    lassign $macro - - x0 y0 x1 y1
    if {$cx1 > $x0 - $halo + 0.01 && $cx0 < $x1 + $halo - 0.01 && $cy1 > $y0 - $halo + 0.01 && $cy0 < $y1 + $halo - 0.01} {
      incr intruders
    }
  }
}
if {[file tail $placed_db] ne "3_3_place_gp.odb"} {
  result [expr {$intruders == 0}] "macro halos" "$intruders cells inside a $halo um halo"
} else {
  puts [format "%-6s %-28s %s" skip "macro halos" "not judged before legalization ($intruders cells inside a halo)"]
}

# Rows without taps
set untapped 0
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr untapped
  }
}
result [expr {$untapped == 0}] "tapped rows" "$untapped of [llength [$block getRows]] rows have no tap"

# Pin sides and layers
set die [$block getDieArea]
set edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + $dbu} {
    set edge west
  } elseif {$x >= [$die xMax] - $dbu} {
    set edge east
  } elseif {$y <= [$die yMin] + $dbu} {
    set edge south
  } else {
    set edge north
  }
  dict set edges $name [list $edge $layer $x]
}
set wrong {}
dict for {name where} $edges {
  lassign $where edge layer
  if {[string match sync_s_i* $name]} {
    set expected {south M5}
  } elseif {[string match sync_n_o* $name]} {
    set expected {north M5}
  } elseif {[regexp {^(m_out_|irq|scan_out)} $name]} {
    set expected {east M4}
  } else {
    set expected {west M4}
  }
  if {[list $edge $layer] ne $expected} {
    lappend wrong "$name $edge $layer"
  }
}
result [expr {![llength $wrong]}] "pin sides" [expr {[llength $wrong] ? [lrange $wrong 0 5] : "[dict size $edges] pins on their edges and layers"}]
set unpaired {}
for {set i 0} {$i < 40} {incr i} {
  set south [dict get $edges "sync_s_i\[$i\]"]
  set north [dict get $edges "sync_n_o\[$i\]"]
  if {[lindex $south 2] != [lindex $north 2] || [lindex $south 1] ne [lindex $north 1]} {
    lappend unpaired $i
  }
}
result [expr {![llength $unpaired]}] "sync pins abut" [expr {[llength $unpaired] ? "bits $unpaired differ" : "40 pairs at equal x and layer"}]

# Routing layers and supply pins
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
result [expr {$min_layer eq "M2" && $max_layer eq "M7"}] "signal layers" "$min_layer to $max_layer"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
        lappend high [$net getName]
      }
    }
  }
}
set supply_layers {}
foreach net {VDD VSS} {
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      dict incr supply_layers [[$box getTechLayer] getName]
    }
  }
}
result [expr {![llength $high] && [dict keys $supply_layers] eq "M7"}] "supply pins" "pins on [dict keys $supply_layers], [llength [lsort -unique $high]] nets on M8 or M9"

# Scan chains
# A chain is followed from scan_in through each flop's QN to the next SI, across any repair buffers,
# until it reaches its scan_out.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found flop $inst
      } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
set chain_lengths {}
set seen {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length < 100000} {
    set loads [scan_loads $net]
    if {[llength $loads] != 2} {
      set end "[llength $loads] scan loads after $length flops"
      break
    }
    lassign $loads kind what
    if {$kind eq "port"} {
      set end $what
      break
    }
    incr length
    dict set seen [$what getName] $chain
    set root [clock_root [$what findITerm CLK]]
    if {$root ne [expr {$chain < 7 ? "clk" : "lite_clk"}]} {
      lappend chain_faults "[$what getName] on chain $chain is clocked from '$root'"
    }
    set net [[$what findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$end'"
  }
  lappend chain_lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $seen [$inst getName]]} {
      lappend chain_faults "[$inst getName] is on no chain"
    }
  }
}
result [expr {![llength $chain_faults]}] "scan chains" [expr {[llength $chain_faults] ? [lrange $chain_faults 0 3] : "8 chains, lengths $chain_lengths, $scan_flops scan flops"}]

foreach key $pending {
  if {$key ni $judged} {
    puts [format "%-6s %-28s %s" FAIL $key "signoff/pending lists check-floorplan/$key, which no item of the check matches"]
    incr failures
  }
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
