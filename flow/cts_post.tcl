# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# New clock buffer on a feed net, driving a new clock net
proc clock_buffer {master feed name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  return [list $buffer $output]
}

# Port that a clock net hangs from through buffers alone, or empty behind a gate
proc ungated_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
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

# Slow-corner latency of a clock at a pin, in ps, or empty where the clock does not arrive
proc latency {pin clock} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock slow]} {
    return ""
  }
  return [expr {1e12 * [dict get $found $clock slow]}]
}

# Register latencies of the current tree, read in one pass after each estimate
proc refresh_latencies {} {
  estimate_parasitics -placement
  set ::register_latencies [::clock_arrival::latencies {}]
}

# Mean slow-corner latency of a clock over its registers, SRAMs left out, in ps
proc mean_insertion {clock} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set sum 0.0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  return [expr {1e12 * $sum / [dict size $latencies]}]
}

# Clocks propagated for the tree edits
# The port budgets need the finished tree, so the constraints themselves are sourced before repair.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
refresh_latencies

# Leaf splits
# A leaf net whose clock pins see more than 50 ps of slew at the slow corner on estimated wires came
# out at up to 70 ps at TT after routing. Such a net gets a second buffer on the same feed: its
# loads are halved across the longer side of their box, and each half is driven from its middle.
set split 0
foreach round {1 2} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 50.0} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        lassign [[$load getInst] getLocation] x y
        lappend loads [list $x $y $load]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    incr split
    lassign [clock_buffer [$driver getMaster] [[$driver findITerm A] getNet] split_$split] buffer output
    foreach load [lrange $loads $half end] {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $output
    }
    foreach inst [list $driver $buffer] part [list [lrange $loads 0 $half-1] [lrange $loads $half end]] {
      set middle [lindex [lsort -integer -index $axis $part] [expr {[llength $part] / 2}]]
      set other [lsort -integer [lmap load $part {lindex $load [expr {1 - $axis}]}]]
      set position [list [lindex $middle 0] [lindex $middle 1]]
      lset position [expr {1 - $axis}] [lindex $other [expr {[llength $other] / 2}]]
      $inst setLocation {*}$position
      $inst setPlacementStatus PLACED
    }
  }
  refresh_latencies
}
utl::info FLW 936 "$split leaf nets split for slew"

# Clock gate feeds
# The tree builder hangs every clock gate on one tree of its own, rooted at the gates' centroid, and
# pads each register branch with delay buffers until it matches the latest gate. Here the delay
# buffers are cut back to the latest register branch, and every gate is then fed from the register
# tree like a leaf buffer, on the net whose arrival gives its bank the same mean insertion as the
# ungated registers. The builder's gate tree is left without loads and removed.

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# Register clock pins and tree cells below an instance
proc tree_below {inst} {
  set sinks {}
  set cells {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        set master [$next getMaster]
        if {[$load isOutputSignal] || [$master isBlock]} {
          continue
        }
        if {[$master isSequential] && ![is_gate $next]} {
          lappend sinks [get_pins [$next getName]/[[$load getMTerm] getName]]
        } else {
          lappend cells $next
          lappend todo $next
        }
      }
    }
  }
  return [list $sinks $cells]
}

proc mean_latency {pins clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[dict exists $::register_latencies $clock $pin slow]} {
      set time [expr {1e12 * [dict get $::register_latencies $clock $pin slow]}]
    } else {
      set time [latency $pin $clock]
    }
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc pin_latency {inst pin clock} {
  latency [get_pins [$inst getName]/$pin] $clock
}

# Delay buffer chains, each a list of buffers from the top
proc delay_chains {block} {
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
      continue
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && [string match delaybuf* [$driver getName]]} {
      continue
    }
    set chain [list $inst]
    while {1} {
      set loads {}
      foreach load [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match delaybuf* [[lindex $loads 0] getName]]} {
        break
      }
      lappend chain [lindex $loads 0]
    }
    lappend chains $chain
  }
  return $chains
}

# Takes a buffer out and moves its loads to its input net
proc bypass {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {![$load isOutputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}

proc removable_of {removable name} {
  expr {[dict exists $removable $name] ? [dict get $removable $name] : 0.0}
}

# Delay of each chain, and for every cell below a chain the chain delay above it
proc chain_delays {block clock} {
  set chains {}
  set removable {}
  foreach chain [delay_chains $block] {
    set delay [expr {[pin_latency [lindex $chain end] Y $clock] - [pin_latency [lindex $chain 0] A $clock]}]
    lappend chains [list $chain $delay]
    foreach cell [lindex [tree_below [lindex $chain end]] 1] {
      dict set removable [$cell getName] [expr {[removable_of $removable [$cell getName]] + $delay}]
    }
  }
  return [list $chains $removable]
}

# Ungated register groups, each with the latency it would have if every delay buffer above it went
proc ungated_groups {block clock removable} {
  set ungated {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_gate [$iterm getInst]] || [ungated_port $net] ne $clock} {
      continue
    }
    set driver [net_driver $net]
    set key [format %.1f [expr {$driver eq "" ? 0.0 : [removable_of $removable [$driver getName]]}]]
    dict lappend ungated $key $pin
  }
  set groups {}
  dict for {key pins} $ungated {
    lappend groups [list [llength $pins] [expr {[mean_latency $pins $clock] - $key}]]
  }
  return $groups
}

# Clock buffers left without loads
proc remove_unloaded_buffers {block} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set loads 0
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {![$load isOutputSignal]} {
            incr loads
          }
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        set removed 1
      }
    }
  }
}

set gate_clock clk

# Delay chains cut back to the latest register branch
lassign [chain_delays $block $gate_clock] chains removable
set groups [ungated_groups $block $gate_clock $removable]
set floor [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 1}]]
set delay_step 21.0
set cut 0
foreach entry $chains {
  lassign $entry chain delay
  set mean [mean_latency [lindex [tree_below [lindex $chain end]] 0] $gate_clock]
  set step [expr {$delay / [llength $chain]}]
  set delay_step $step
  set keep [expr {max(0, min([llength $chain], int(round(($floor - $mean + $delay) / $step))))}]
  foreach buffer [lrange $chain 0 [expr {[llength $chain] - $keep - 1}]] {
    bypass $buffer
    incr cut
  }
}
refresh_latencies

# Register tree nets
# Every net from an ungated register's leaf up to the port is part of the register tree. A gate
# can hang on any of them that drives no register, and its arrival there is read at the load
# nearest to the gate.
set register_pins {}
set tree_nets {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [is_gate [$iterm getInst]] || [ungated_port $net] ne $gate_clock} {
    continue
  }
  lappend register_pins $pin
  while {$net ne "NULL" && ![dict exists $tree_nets [$net getName]]} {
    dict set tree_nets [$net getName] $net
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
set target [mean_latency $register_pins $gate_clock]

set points {}
dict for {name net} $tree_nets {
  set registers 0
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
      incr registers
    }
    lappend loads $load
  }
  if {$registers} {
    continue
  }
  foreach load $loads {
    set arrival [pin_latency [$load getInst] [[$load getMTerm] getName] $gate_clock]
    if {$arrival ne ""} {
      lappend points [list $net [$load getInst] $arrival]
    }
  }
}

# Gates on the clock
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [ungated_port [[$inst findITerm CLK] getNet]] eq $gate_clock} {
    set sinks [lindex [tree_below $inst] 0]
    if {[llength $sinks]} {
      lappend gates [list $inst $sinks [expr {[mean_latency $sinks $gate_clock] - [pin_latency $inst CLK $gate_clock]}]]
    }
  }
}

# Feed of each gate
# The arrival at the gate is predicted as the net's arrival at the load point, 25 ps for the feed
# buffer (BUFx4, the smallest of the tree's buffers) and 0.2 ps a micron of wire to the gate. Points within 100 um are preferred, so that the
# feed wire stays short.
set feed_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set index 0
set feeds {}
foreach entry $gates {
  lassign $entry gate sinks depth
  lassign [$gate getLocation] gx gy
  set wanted [expr {$target - $depth}]
  set best ""
  foreach point $points {
    lassign $point net inst arrival
    set near [expr {double([distance $inst $gx $gy]) / $dbu}]
    set predicted [expr {$arrival + 25.0 + 0.2 * $near}]
    set cost [expr {abs($predicted - $wanted) + ($near > 100.0 ? 1000.0 + $near : 0.0)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $inst $predicted]
    }
  }
  if {$best eq ""} {
    utl::error FLW 938 "no register tree net to feed [$gate getName] from"
  }
  lassign $best cost net point predicted
  incr index
  lassign [clock_buffer $feed_master $net gate_$index] buffer output
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $output
  $buffer setLocation {*}[$point getLocation]
  $buffer setPlacementStatus PLACED
  lappend feeds [list $gate $sinks $buffer]
}
remove_unloaded_buffers $block
refresh_latencies

# Feed corrections
# A bank later than the target by more than half the stage above its feed moves up one level of
# the register tree, as often as needed. A bank earlier than the target by more than half a delay
# buffer gets delay buffers after its feed.
# A feed that moves up is placed next to the buffer that it passes, so the upper net gains a short
# stub and the long wire stays on the feed's own net. Left where it was, every moved feed hung a
# wire across the block on a trunk net, and with 56 gates the trunk stages grew from about 25 ps
# to 90 ps at SS, which made the ungated registers and the SRAMs the latest sinks.
proc move_up {buffer parent upper} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $parent
  $buffer setLocation {*}[$upper getLocation]
  $buffer setPlacementStatus PLACED
}

set moved_up 0
for {set round 1} {$round <= 8} {incr round} {
  set target [mean_latency $register_pins $gate_clock]
  set moves {}
  foreach feed $feeds {
    lassign $feed gate sinks buffer
    set upper [net_driver [[$buffer findITerm A] getNet]]
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
      continue
    }
    set parent [[$upper findITerm A] getNet]
    set stage [expr {[pin_latency $upper Y $gate_clock] - [pin_latency $upper A $gate_clock]}]
    set late [expr {[mean_latency $sinks $gate_clock] - $target}]
    if {$parent ne "NULL" && $late > $stage / 2} {
      lappend moves [list $buffer $parent $upper]
    }
  }
  if {[llength $moves] == 0} {
    break
  }
  foreach move $moves {
    move_up {*}$move
    incr moved_up
  }
  refresh_latencies
}
set target [mean_latency $register_pins $gate_clock]

set padded 0
foreach feed $feeds {
  lassign $feed gate sinks buffer
  set early [expr {$target - [mean_latency $sinks $gate_clock]}]
  set count [expr {int(round($early / $delay_step))}]
  set output [[$buffer findITerm Y] getNet]
  lassign [$gate getLocation] x y
  for {set number 0} {$number < $count} {incr number} {
    incr padded
    insert_buffer -buffer_cell [[$buffer getMaster] getName] -net [$output getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkdelay_gate_$padded -net_name clknet_delay_gate_$padded
  }
}
refresh_latencies

set bank_means {}
foreach feed $feeds {
  lassign $feed gate sinks buffer
  set mean [mean_latency $sinks $gate_clock]
  lappend bank_means $mean
  utl::info FLW 934 [format "%s: %d registers at %.1f ps, fed by %s from %s" [$gate getName] [llength $sinks] \
    $mean [$buffer getName] [[[$buffer findITerm A] getNet] getName]]
}
if {[llength $bank_means]} {
  utl::info FLW 935 [format "%s: %d gates fed from the register tree (%d moved up, %d delay buffers), %d chain buffers cut, register mean %.1f ps, banks %.1f to %.1f ps" \
    $gate_clock [llength $feeds] $moved_up $padded $cut $target [tcl::mathfunc::min {*}$bank_means] \
    [tcl::mathfunc::max {*}$bank_means]]
} else {
  utl::info FLW 935 [format "%s: no clock gates, %d chain buffers cut, register mean %.1f ps" $gate_clock $cut $target]
}

# SRAM leaf drivers
# Each SRAM clock pin gets a buffer of its own just outside the macro's halo, on the side that the pin
# lies on. The buffer hangs on the net that feeds the nearest register leaf buffer, so it is a
# sibling of that leaf and the pin is clocked with the registers around it.
set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match clkbuf_leaf* [$driver getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && ![$master isBlock] && [$master isSequential]} {
      incr registers
    }
  }
  set port [ungated_port $net]
  if {$registers > 0 && $port ne ""} {
    dict lappend leaves $port $driver
  }
}

set sram_drivers {}
set index 0
foreach entry $::orxeq_sram_clocks {
  lassign $entry name pin port
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set outline [$inst getBBox]
  set gap [expr {3 * $dbu}]
  set sides [list \
    [list [expr {$px - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $py] \
    [list [expr {[$outline xMax] - $px}] [expr {[$outline xMax] + $gap}] $py] \
    [list [expr {$py - [$outline yMin]}] $px [expr {[$outline yMin] - $gap}]] \
    [list [expr {[$outline yMax] - $py}] $px [expr {[$outline yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] side bx by
  set leaf [lindex [lsort -integer -index 0 [lmap leaf [dict get $leaves $port] {
    list [distance $leaf $bx $by] $leaf
  }]] 0 1]

  incr index
  lassign [clock_buffer [$leaf getMaster] [[$leaf findITerm A] getNet] sram_$index] buffer net
  $iterm connect $net
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  lappend sram_drivers [list $name $pin $port $buffer $bx $by]
}

# A pin later than the register mean by more than half a stage moves up one level of the tree. The
# driver stays beside the macro and gets a feed buffer of the same strength halfway to the buffer that
# it passes, which moves up in later rounds. Placed next to the upper buffer, the driver left two pins
# 75 and 98 ps after the mean at SS, and placed halfway, 160 ps of slew at TT. Left at the macro, it
# hung up to 200 um of wire on the upper net, and the registers below that net became the latest sinks.
set heads {}
foreach driver $sram_drivers {
  dict set heads [[lindex $driver 3] getName] [lindex $driver 3]
}
set sram_feeds 0
foreach round {1 2} {
  refresh_latencies
  set means [dict create clk [mean_insertion clk] lite_clk [mean_insertion lite_clk]]
  set moves {}
  foreach driver $sram_drivers {
    lassign $driver name pin port buffer bx by
    set head [dict get $heads [$buffer getName]]
    set upper [net_driver [[$head findITerm A] getNet]]
    if {$upper eq ""} {
      continue
    }
    set parent [[$upper findITerm A] getNet]
    set stage [expr {[pin_latency $upper Y $port] - [pin_latency $upper A $port]}]
    set late [expr {[latency [get_pins $name/$pin] $port] - [dict get $means $port]}]
    if {$late > $stage / 2 && [net_driver $parent] ne ""} {
      lassign [$upper getLocation] ux uy
      lappend moves [list $buffer $head $parent [expr {($ux + $bx) / 2}] [expr {($uy + $by) / 2}]]
    }
  }
  foreach move $moves {
    lassign $move buffer head parent x y
    if {$head eq $buffer} {
      incr sram_feeds
      lassign [clock_buffer [$buffer getMaster] $parent sram_feed_$sram_feeds] head net
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      dict set heads [$buffer getName] $head
    } else {
      [$head findITerm A] disconnect
      [$head findITerm A] connect $parent
    }
    $head setLocation $x $y
    $head setPlacementStatus PLACED
  }
}

refresh_latencies
set means [dict create clk [mean_insertion clk] lite_clk [mean_insertion lite_clk]]
foreach driver $sram_drivers {
  lassign $driver name pin port buffer
  utl::info FLW 931 [format "%s/%s on %s from %s, %.1f ps against a register mean of %.1f ps" $name $pin \
    [$buffer getName] [[[[dict get $heads [$buffer getName]] findITerm A] getNet] getName] \
    [latency [get_pins $name/$pin] $port] \
    [dict get $means $port]]
}

# Trunk splits
# The builder balances its tree on its own wire model, and a tree net whose loads lie far apart can
# take twice the delay of its neighbours once the feeds and SRAM drivers hang on it. In cts-5, one
# BUFx12 drove seven leaf buffers spread over 100 um and its stage took 75 ps at SS, which made its
# registers the latest sinks and the skew 105 ps. A net of the register tree that drives no register
# and whose stage takes more than 50 ps at SS is split at the widest gap between its loads along the
# longer side of their box. The loads beyond the gap get a second buffer of the same master on the
# same feed, placed halfway between the first buffer and their centroid.
set trunk_splits 0
foreach round {1 2 3} {
  set splits {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set clock [ungated_port $input]
    if {$clock eq ""} {
      continue
    }
    set loads {}
    set registers 0
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![is_gate [$load getInst]])} {
        incr registers
      }
      lassign [[$load getInst] getLocation] x y
      lappend loads [list $x $y $load]
    }
    if {$registers || [llength $loads] < 2} {
      continue
    }
    set start [pin_latency $inst A $clock]
    set latest 0.0
    foreach load $loads {
      set iterm [lindex $load 2]
      set time [latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock]
      if {$time ne "" && $time > $latest} {
        set latest $time
      }
    }
    if {$start eq "" || $latest - $start <= 50.0} {
      continue
    }
    lappend splits [list $inst $input $output $loads [expr {$latest - $start}]]
  }
  if {![llength $splits]} {
    break
  }
  foreach split $splits {
    lassign $split inst input output loads stage
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $loads]} {incr index} {
      set gap [expr {[lindex $loads $index $axis] - [lindex $loads $index-1 $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    lassign [$inst getLocation] ix iy
    set near [lrange $loads 0 $cut-1]
    set far [lrange $loads $cut end]
    if {abs([lindex $near 0 $axis] - [lindex [list $ix $iy] $axis]) > abs([lindex $far end $axis] - [lindex [list $ix $iy] $axis])} {
      lassign [list $far $near] near far
    }
    incr trunk_splits
    lassign [clock_buffer [$inst getMaster] $input trunk_$trunk_splits] buffer net
    foreach load $far {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $net
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / [llength $far]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
    $buffer setLocation [expr {($ix + $cx) / 2}] [expr {($iy + $cy) / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 953 [format "%s: stage %.1f ps, %d of %d loads to %s" [$output getName] $stage [llength $far] \
      [llength $loads] [$buffer getName]]
  }
  refresh_latencies
}
utl::info FLW 954 "$trunk_splits trunk nets split"

# Root padding
# Each root gets a chain of buffers next to its port until the mean insertion delay at the slow
# corner is within half a buffer of its target. The first buffer also relieves the port's driver of
# the trunk wire, so the delay of one buffer is measured on the second, and the rest of the chain is
# added in one batch. The target is 350 ps, or clk's own insertion where that is
# longer, because lite_clk must arrive with clk for the 2:1 crossings to stay balanced.
# The target holds for the extracted layout. The placement estimate reads the trees long: in
# route-1 both trees came out at 0.91 of their estimate, while the pad chain, with next to no wire,
# kept its delay. So the pad makes up the difference between 350 ps and 0.91 times the tree.
set routed_ratio 0.91
set target 350.0
foreach clock {clk lite_clk} {
  set bterm [$block findBTerm $clock]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {double([$core xMin]) / $dbu + 1.0}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set before [mean_insertion $clock]
  set wanted [expr {$target - ($routed_ratio - 1.0) * $before}]
  set insertion $before
  set step 0.0
  set count 0
  while {$count < 40} {
    if {$insertion >= $wanted - $step / 2} {
      break
    }
    set batch 1
    if {$count >= 2} {
      set batch [expr {max(1, int(round(($wanted - $insertion) / $step)))}]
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

  # Pad buffers at the port sized to the target
  # A BUFx4 pad stage is over 20 ps at SS, while the drop-in allows 5 ps against release 1.0. The
  # delay of the port's pad buffer is read for each buffer of the list (16 to 34 ps), and the two pad
  # buffers next to the port take the pair whose delays come nearest to the target.
  set pads {}
  set net [$bterm getNet]
  while {[llength $pads] < 2} {
    set loads [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? [continue] : [$load getInst]}}]
    if {[llength $loads] != 1 || ![string match ${clock}_pad_* [[lindex $loads 0] getName]]} {
      break
    }
    set pad [lindex $loads 0]
    lappend pads $pad
    set net [[$pad findITerm Y] getNet]
  }
  if {[llength $pads]} {
    set first [lindex $pads 0]
    set delays {}
    foreach name {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L
        BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
      $first swapMaster [[ord::get_db] findMaster $name]
      dict set delays $name [expr {[pin_latency $first Y $clock] - [pin_latency $first A $clock]}]
    }
    set base $insertion
    foreach pad $pads {
      set base [expr {$base - [dict get $delays BUFx4_ASAP7_75t_L]}]
    }
    set choices [lmap name [dict keys $delays] {list $name}]
    if {[llength $pads] == 2} {
      set choices [concat {*}[lmap name [dict keys $delays] {lmap other [dict keys $delays] {list $name $other}}]]
    }
    # The pair is chosen twice, the second time with the first choice's error added to the base.
    foreach round {1 2} {
      set best ""
      foreach choice $choices {
        set predicted $base
        foreach name $choice {
          set predicted [expr {$predicted + [dict get $delays $name]}]
        }
        if {$best eq "" || abs($predicted - $wanted) < abs([lindex $best 0] - $wanted)} {
          set best [list $predicted $choice]
        }
      }
      foreach pad $pads name [lindex $best 1] {
        $pad swapMaster [[ord::get_db] findMaster $name]
      }
      estimate_parasitics -placement
      set insertion [mean_insertion $clock]
      set base [expr {$base + $insertion - [lindex $best 0]}]
    }
  }
  set routed [expr {$insertion + ($routed_ratio - 1.0) * $before}]
  utl::info FLW 932 [format "%s: insertion %.1f ps before padding, %.1f ps after %d pad buffers, %.1f ps expected routed" \
    $clock $before $insertion $count $routed]
  set target [expr {max($target, $routed)}]
}
detailed_placement

# Timing repair, scan shift paths included
set ::clock_tree_built 1
source $::env(ORXEQ_SDC)
source [file join [file dirname [info script]] scan_en_free.tcl]
source [file join [file dirname [info script]] crossing_margin.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
