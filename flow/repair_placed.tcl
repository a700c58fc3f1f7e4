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

# Port buffers at their pins
# Global placement pulls each port's buffer towards its loads, up to 150 um from the pin, and the
# port's budget then carries that wire, driven by the SDC's BUFx2 (route-6: s_ref_tvalid's buffer
# stood 110 um from its pin, and the port net took 78 ps of the path that missed setup by 6.8 ps).
# A buffer that is the only cell on a port's net is therefore put at its pin, just inside the core,
# and repair_design below sizes and buffers the wire behind it. Clock ports keep their trees.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc clamp {value low high} {
  expr {max($low, min($high, $value))}
}
set port_buffers 0
set port_distance 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $clock_ports [$bterm getName]] >= 0
      || [$net getITermCount] != 1 || [$net getBTermCount] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set io [$bterm getIoType]
  if {!(($io eq "INPUT" && [$iterm isInputSignal]) || ($io eq "OUTPUT" && [$iterm isOutputSignal]))} {
    continue
  }
  set pin [$bterm getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [clamp [expr {([$pin xMin] + [$pin xMax] - $width) / 2}] [$core xMin] [expr {[$core xMax] - $width}]]
  set y [clamp [expr {([$pin yMin] + [$pin yMax] - $height) / 2}] [$core yMin] [expr {[$core yMax] - $height}]]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  lassign [$inst getLocation] old_x old_y
  set port_distance [expr {$port_distance + (abs($x - $old_x) + abs($y - $old_y)) / 1000.0}]
  $inst setLocation $x $y
  incr port_buffers
}
utl::info FLW 952 [format "%d port buffers moved to their pins, %.0f um in all" $port_buffers $port_distance]

# Scan enable tree and port wires
# repair_design leaves scan_en alone while case analysis holds it at 0, which left its net with
# every SE pin as load, so it is buffered here with the constant lifted. The same repair sizes and
# buffers the wires behind the port buffers that were moved above.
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
