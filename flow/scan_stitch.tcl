# Scan chains stitched by location: chains 0 to 6 on clk, chain 7 on lite_clk

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock root of a flop, traced back through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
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

# Output net of an iterm, created when the pin is open
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Flops by domain
set domains [dict create clk {} lite_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 920 "scan flop [$inst getName] has clock root '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
}

# Serpentine order
# Flops are walked west to east in columns 8 um wide, alternately up and down, which keeps every
# scan hop short and puts each chain's head near the west edge and its tail near the east edge.
proc serpentine {flops} {
  set column_width 8.0
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set column [expr {int(floor($x / $column_width))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Chains 0 to 6 split clk's flops into bands of equal count, south to north
set core_flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine [dict get $domains lite_clk]]

# Port buffers
# The other outputs were buffered before global placement, while scan_out was still tied low, so
# each chain gets its buffer here, in the pin's row at the east end of the core.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc place_at_pin {block inst bterm} {
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && ($best eq "" || [$box xMax] > [[$best getBBox] xMax])} {
      set best $row
    }
  }
  if {$best eq ""} {
    utl::error FLW 922 "no row beside pin [$bterm getName]"
  }
  set box [$best getBBox]
  set width [[$inst getMaster] getWidth]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMax] - $width}] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Stitch
set chain 0
foreach flops $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach flop $flops {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $block [$inst findITerm QN]]
  }

  # The RTL ties scan_out low; the tail flop drives it now, through the port buffer.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] ne "NULL"} {
    $port disconnect
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  place_at_pin $block $buffer $port
  utl::info FLW 921 "scan chain $chain: [llength $flops] flops, tail [[lindex $flops end 2] getName]"
  incr chain
}

# Ties and buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF)} $master]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# Supplies of the cells that placement added
global_connect
