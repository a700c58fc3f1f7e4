# Scan chains of the placed or routed orxeq, traced and shifted in a gate simulation

set project [file dirname [file dirname [file normalize [info script]]]]
set odb_file $project/build/orfs/results/asap7/orxeq/base/6_final.odb
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set odb_file $::env(ODB)
}
set work $project/build/scan_shift
if {[info exists ::env(SCAN_WORK)] && $::env(SCAN_WORK) ne ""} {
  set work $::env(SCAN_WORK)
}
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
if {![file exists $odb_file]} {
  puts "SCAN FAIL no database $odb_file"
  exit 1
}
file mkdir $work
set start [clock seconds]

read_db $odb_file
set block [ord::get_db_block]
puts "scan_shift: [file normalize $odb_file], [llength [$block getInsts]] instances"
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}
set faults {}

# Buffers and inverters that a chain may pass between two flops
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Scan loads of a net, across repeaters, each with the inversions on its way
proc scan_loads {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[$iterm isInputSignal] && [is_repeater $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out [expr {$inverted ^ [is_inverter $inst]}]
        }
      }
    }
  }
  return $found
}

# Clock root of a flop, traced back through clock gates and buffers, once for each clock net
set clock_roots {}
proc clock_root {iterm} {
  global clock_roots
  set first [$iterm getNet]
  if {$first ne "NULL" && [dict exists $clock_roots $first]} {
    return [dict get $clock_roots $first]
  }
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  if {$first ne "NULL"} {
    dict set clock_roots $first $root
  }
  return $root
}

# Trace
# The aligning stages of a reset synchronizer are ordinary flops and sit on the chains. They are
# allowed there because scan_mode takes the domain reset from the pin and leaves them out of the path.
# The release pair has an asynchronous reset and must never be on a chain.
set on_chain {}
set lengths {}
set parities {}
set synchronizer_flops {}
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain < 7 ? "clk" : "lite_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set parity 0
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind what inverted
    set parity [expr {$parity ^ $inverted}]
    if {$kind eq "port"} {
      set end $what
      break
    }
    set name [$what getName]
    if {[dict exists $on_chain $name]} {
      set end "a loop at $name"
      break
    }
    incr length
    set parity [expr {$parity ^ 1}]
    dict set on_chain $name $chain
    if {![string match SDFH* [[$what getMaster] getName]]} {
      lappend faults "$name on chain $chain is a [[$what getMaster] getName]"
    }
    if {[regexp {reset_sync/} $name]} {
      lappend synchronizer_flops "$name (chain $chain, flop $length)"
      if {![regexp {reset_sync/aligned_(first|second)} $name]} {
        lappend faults "synchronizer flop $name is on chain $chain"
      }
    }
    set root [clock_root [$what findITerm CLK]]
    if {$root ne $clock} {
      lappend faults "$name on chain $chain is clocked from '$root'"
    }
    set net [[$what findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain from scan_in\[$chain\] ends at '$end'"
  }
  lappend lengths $length
  lappend parities $parity
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend faults "[$inst getName] is on no chain"
    }
  }
}
puts "scan_shift: traced [dict size $on_chain] of $scan_flops scan flops, lengths $lengths"
foreach flop $synchronizer_flops {
  puts "scan_shift: aligning stage $flop"
}

# Shift cone
# Only what can move the chains in shift is kept: the path from scan_in through SI and QN, and the
# trees behind every SE and CLK pin. D of a flop and ENA of a clock gate are cut, so the simulation
# sees them unknown and the chains must shift on scan_en alone.
set kept {}
set pending {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend pending [[$block findBTerm "scan_out\[$chain\]"] getNet]
}
set visited {}
set cut {}
for {set i 0} {$i < [llength $pending]} {incr i} {
  set net [lindex $pending $i]
  if {$net eq "NULL" || [dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $kept [$inst getName]]} {
      continue
    }
    dict set kept [$inst getName] 1
    set master [[$inst getMaster] getName]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set pin [[$input getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "D") || ([string match ICG* $master] && $pin eq "ENA")} {
        lappend cut $input
      } else {
        lappend pending [$input getNet]
      }
    }
  }
}
foreach iterm $cut {
  $iterm disconnect
}
set removed 0
foreach inst [$block getInsts] {
  if {![dict exists $kept [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
puts "scan_shift: shift cone of [dict size $kept] instances, $removed others removed, [llength $cut] D and ENA pins cut"
write_verilog $work/orxeq_shift_cone.v

# Gate models
# read_liberty leaves out the integrated clock gates, so they get a latch model here. An unknown latch
# keeps the gate closed, because a clock toggling between 0 and X would still clock the flops behind
# it and hide a gate that does not open on SE.
set libraries {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    lappend libraries {*}[glob $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
set script ""
foreach library $libraries {
  append script "read_liberty -ignore_miss_func $library\n"
}
append script "opt_clean -purge\n"
append script "write_verilog -noattr $work/cells.v\n"
set channel [open $work/cells.ys w]
puts $channel $script
close $channel
if {[catch {exec timeout 300 yosys -q -s $work/cells.ys > $work/cells.log 2>@1}]} {
  puts "SCAN FAIL no gate models, see $work/cells.log"
  exit 1
}
set channel [open $work/clock_gates.v w]
foreach master [dict keys $masters] {
  if {[string match ICG* $master]} {
    puts $channel "module $master (CLK, ENA, SE, GCLK);"
    puts $channel "  input CLK, ENA, SE;"
    puts $channel "  output GCLK;"
    puts $channel "  reg open;"
    puts $channel "  always @(CLK or ENA or SE)"
    puts $channel "    if (!CLK)"
    puts $channel "      open = ENA | SE;"
    puts $channel "  assign GCLK = CLK & (open === 1'b1);"
    puts $channel "endmodule"
  }
}
close $channel

# Simulation
set plusargs {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend plusargs "+length$chain=[lindex $lengths $chain]" "+parity$chain=[lindex $parities $chain]"
}
set sources [list $work/cells.v $work/clock_gates.v $work/orxeq_shift_cone.v {*}[glob $project/rtl/sim/*.sv] \
  $project/scripts/scan_shift_tb.sv]
if {[catch {exec timeout 600 iverilog -g2012 -s scan_shift_tb -o $work/scan_shift.vvp {*}$sources > $work/compile.log 2>@1}]} {
  puts "SCAN FAIL compile, see $work/compile.log"
  exit 1
}
if {[catch {exec timeout 900 vvp -n $work/scan_shift.vvp {*}$plusargs > $work/simulation.log 2>@1} message]} {
  lappend faults "simulation stopped: $message"
}

# Results
set channel [open $work/simulation.log]
set log [read $channel]
close $channel
set reported 0
foreach line [split $log \n] {
  if {[regexp {^SCAN chain (\d) length (\d+) parity (\d) edges (\d+) checked (\d+) errors (\d+) unknown (\d+) first_error (-?\d+)} \
      $line - chain length parity edges checked errors unknown first_error]} {
    incr reported
    set clock [expr {$chain < 7 ? "clk" : "lite_clk"}]
    puts [format "FIGURE scan_chain_%d %d flops on %s, %d bits checked, %d errors" $chain $length $clock $checked $errors]
    if {$errors} {
      lappend faults "chain $chain: $errors of $checked bits wrong ($unknown unknown), first after edge $first_error"
    }
  }
}
if {$reported != 8} {
  lappend faults "simulation reported $reported of 8 chains"
}
if {![regexp -line {^SCAN (PASS|FAIL.*)$} $log verdict]} {
  set verdict "no verdict"
}
if {$verdict ne "SCAN PASS"} {
  lappend faults "testbench: $verdict"
}
puts "scan_shift: [expr {[clock seconds] - $start}] s"
foreach fault [lrange $faults 0 19] {
  puts "scan_shift: $fault"
}
if {[llength $faults]} {
  puts "SCAN FAIL [llength $faults] faults"
  exit 1
}
puts "SCAN PASS"
