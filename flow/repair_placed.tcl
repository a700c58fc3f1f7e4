# Placed netlist repairs, ahead of legalization

# Constant nets
# Synthesis keeps the hierarchy, so a tied Booth digit or table bit reaches a module as a port and
# is inverted or buffered inside it. Global placement then removes the buffers, and repair_design
# leaves a net alone once the tie cells make it constant, which left an INVx1 in the Farrow filter
# driving 38 loads at 474 ps of slew. Each such driver becomes a tie cell of its level, and
# repair_tie_fanout then gives every load a tie of its own. Case analysis is lifted while the levels
# are read, so that only the tie cells decide them. Nets on ports keep their buffers.
set block [ord::get_db_block]
unset_case_analysis [get_ports {scan_en scan_mode}]

# The flow clears the floorplan's tie settings before this stage, so the tie cells are taken from
# those that synthesis used.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach {level pattern} {0 TIELO* 1 TIEHI*} {
    if {[string match $pattern [$master getName]]} {
      set tie_master($level) $master
    }
  }
}
foreach level {0 1} {
  if {![info exists tie_master($level)]} {
    utl::error FLW 951 "no tie cell of level $level in the netlist"
  }
  foreach mterm [$tie_master($level) getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_port($level) [$mterm getName]
    }
  }
}

set constant_drivers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match TIE* [$master getName]]} {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    continue
  }
  set output [lindex $outputs 0]
  set net [$output getNet]
  if {[$net getBTermCount] > 0} {
    continue
  }
  set level [sta::pin_sim_logic_value [get_pins [$inst getName]/[[$output getMTerm] getName]]]
  if {$level eq "0" || $level eq "1"} {
    lappend constant_drivers [list $inst $net $level]
  }
}

set replaced 0
foreach driver $constant_drivers {
  lassign $driver inst net level
  set tie [odb::dbInst_create $block $tie_master($level) "constant_tie_$replaced"]
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
  odb::dbInst_destroy $inst
  [$tie findITerm $tie_port($level)] connect $net
  incr replaced
}

# Logic that only fed a replaced driver
# Registers stay, so that the register set still matches the RTL.
proc has_sinks {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getBTermCount] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set unloaded 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        incr used [has_sinks [$iterm getNet]]
      }
    }
    if {$outputs > 0 && $used == 0} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr unloaded
  }
}
utl::info FLW 950 "$replaced drivers of constant nets replaced by tie cells, $unloaded cells without loads removed"
repair_tie_fanout \
  [get_name [get_property [lindex [get_lib_cells [$tie_master(0) getName]] 0] library]]/[$tie_master(0) getName]/$tie_port(0)
repair_tie_fanout \
  [get_name [get_property [lindex [get_lib_cells [$tie_master(1) getName]] 0] library]]/[$tie_master(1) getName]/$tie_port(1)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Scan enable tree
# repair_design leaves scan_en alone while case analysis holds it at 0, which left its net with
# every SE pin as load, so it is buffered here with the constant lifted.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup
# Timing is judged at SS from placement on, so setup is repaired here and hold is left to the
# clock tree stage.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
report_tns
report_wns

# Supplies of the new buffers
global_connect
