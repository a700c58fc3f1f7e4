# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Port that a clock net hangs from through buffers alone, or empty behind a gate
proc ungated_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Ungated leaf nets, with their driver's position
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getInst] isBlock] == 0 && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || ![string match clkbuf* [$driver getName]]} {
    continue
  }
  set port [ungated_port $net]
  if {$port eq ""} {
    continue
  }
  lassign [$driver getLocation] x y
  dict lappend leaves $port [list $x $y $net]
}

# SRAM clock pins on the register tree
# Each SRAM clock pin joins the ungated leaf net whose buffer is nearest, so the SRAMs are clocked
# with the registers around them.
foreach entry $::orxeq_sram_clocks {
  lassign $entry name pin port
  set iterm [[$block findInst $name] findITerm $pin]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $port] {
    lassign $leaf x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 931 [format "%s/%s on %s, %.1f um from its buffer" $name $pin [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Constraints with the tree
set ::clock_tree_built 1
source $::env(ORXEQ_SDC)
estimate_parasitics -placement

# Mean insertion delay of a clock at the slow corner, in ps
proc mean_insertion {clock} {
  set latencies [dict get [::clock_arrival::latencies] $clock]
  set sum 0.0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  return [expr {1e12 * $sum / [dict size $latencies]}]
}

# Root padding
# Each root gets a chain of buffers next to its port until the mean insertion delay at the slow
# corner is within half a buffer of its target. The delay of one buffer is measured first, and
# the rest of the chain is added in one batch. The target is 350 ps, or clk's own insertion where
# that is longer, because lite_clk must arrive with clk for the 2:1 crossings to stay balanced.
set target 350.0
foreach clock {clk lite_clk} {
  set bterm [$block findBTerm $clock]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {double([$core xMin]) / $dbu + 1.0}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set before [mean_insertion $clock]
  set insertion $before
  set step 0.0
  set count 0
  while {$count < 40} {
    if {$insertion >= $target - $step / 2} {
      break
    }
    set batch 1
    if {$step > 0.0} {
      set batch [expr {max(1, int(round(($target - $insertion) / $step)))}]
    }
    for {set index 0} {$index < $batch} {incr index} {
      incr count
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $clock -location [list $x $y] \
        -buffer_name ${clock}_pad_$count -net_name ${clock}_pad_net_$count
    }
    estimate_parasitics -placement
    set after [mean_insertion $clock]
    set step [expr {($after - $insertion) / $batch}]
    set insertion $after
  }
  utl::info FLW 932 [format "%s: insertion %.1f ps before padding, %.1f ps after %d pad buffers" \
    $clock $before $insertion $count]
  set target [expr {max($target, $insertion)}]
}
detailed_placement

# Timing repair, scan shift paths included
source [file join [file dirname [info script]] scan_en_free.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
