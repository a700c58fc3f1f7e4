# Latency of the capture-sync bus through the routed orxeq, traced in the database

read_db $::env(ODB)
puts "check_sync_latency: [file tail $::env(ODB)]"
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}
set block [ord::get_db_block]
set stages 2

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The clock pin of a flop must lead back to the clk port through buffers and inverters only, so
# that no clock gate or reset stops the bus.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 40} {incr step} {
    set from [driver $net]
    if {$from eq ""} {
      return "nothing"
    }
    if {[string match *dbBTerm* $from]} {
      return [$from getName]
    }
    set inst [$from getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return [[$inst getMaster] getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "a loop"
}

# Backward from each north pin
# Buffers and inverters are followed, a flop counts one stage and is left through its D pin, and
# any other cell on the way is a fault. The trace must end on the south pin of the same bit.
set faults {}
set longest 0
for {set bit 0} {$bit < 40} {incr bit} {
  set bterm [$block findBTerm "sync_n_o\[$bit\]"]
  if {$bterm eq "NULL"} {
    lappend faults "sync_n_o\[$bit\] is missing"
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set cells 0
  set end ""
  for {set step 0} {$step < 60} {incr step} {
    set from [driver $net]
    if {$from eq ""} {
      set end "an undriven net [$net getName]"
      break
    }
    if {[string match *dbBTerm* $from]} {
      set end [$from getName]
      break
    }
    set inst [$from getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend flops $inst
      set data [$inst findITerm D]
      set extra [lmap iterm [signal_inputs $inst] {
        if {[[$iterm getMTerm] getName] in {CLK D SI SE}} {
          continue
        }
        [$iterm getMTerm] getName
      }]
      if {$data eq "NULL" || [llength $extra]} {
        set end "[$inst getName] ([$master getName], pins $extra)"
        break
      }
      set clock [clock_source [$inst findITerm CLK]]
      if {$clock ne "clk"} {
        set end "[$inst getName] clocked from $clock"
        break
      }
      set net [$data getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      set end "[$inst getName] ([$master getName])"
      break
    }
    incr cells
    set net [[lindex $inputs 0] getNet]
  }
  set longest [expr {max($longest, $cells)}]
  if {$end ne "sync_s_i\[$bit\]" || [llength $flops] != $stages} {
    lappend faults "bit $bit: [llength $flops] flops, reaches $end"
  }
}

foreach fault [lrange $faults 0 9] {
  puts "check_sync_latency: $fault"
}
if {[llength $faults]} {
  puts "check_sync_latency: FAIL, [llength $faults] of 40 bits without exactly $stages clk stages"
  exit 1
}
puts "check_sync_latency: PASS, 40 bits from sync_s_i to sync_n_o through exactly $stages flops on the free clk tree, no reset, at most $longest buffers and inverters"
