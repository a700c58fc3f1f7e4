# Die, core, SRAM macros and pins of the routed orxeq against the frozen DEF of release 1.0

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set def $::env(FROZEN_DEF)
puts "check_frozen: [file tail $::env(ODB)] against [file tail $def]"

# Items
# Each is judged once, and the verdict counts them, so an item that a change skips is seen.
set items {die core macros ports pins {supply straps} {pin order}}
set failures {}
set judged {}
proc fail {item text} {
  lappend ::judged $item
  lappend ::failures $text
  puts "check_frozen: FAIL $text"
}
proc pass {item text} {
  lappend ::judged $item
  puts "check_frozen: PASS $text"
}
proc microns {values} {
  return [join [lmap value $values {format %.3f [expr {double($value) / $::dbu}]}] " "]
}
proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Frozen DEF
# The DEF is the one flow/write_frozen_def.tcl writes: a header, DIEAREA, ROW lines, the macros and PINS. A line
# that the reader does not know fails the check rather than being skipped.
if {[catch {open $def} file]} {
  puts "check_frozen: FAIL, cannot read $def"
  exit 1
}
set frozen_die {}
set rows {}
set pins {}
set pin ""
set rects {}
set macros {}
set in_pins 0
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|END DESIGN)\M} $line]} {
    continue
  }
  if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;$} $line -> units]} {
    if {$units != $dbu} {
      puts "check_frozen: FAIL, $units units a micron in the DEF, $dbu in the database"
      exit 1
    }
  } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line -> x0 y0 x1 y1]} {
    set frozen_die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$} $line -> site x y count step]} {
    lappend rows [list $site $x $y $count $step]
  } elseif {[regexp {^(END )?COMPONENTS( \d+ ;)?$} $line]} {
    continue
  } elseif {[regexp {^- (\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;$} $line -> name master x y orient]} {
    dict set macros $name [list $master $x $y $orient]
  } elseif {[regexp {^PINS \d+ ;$} $line]} {
    set in_pins 1
  } elseif {$line eq "END PINS"} {
    set in_pins 0
  } elseif {$in_pins && [regexp {^- (\S+) \+ NET \S+ .*\+ DIRECTION (\S+) \+ USE (\S+)$} $line -> pin direction use]} {
    dict set pins $pin direction [string tolower $direction]
    dict set pins $pin use $use
    dict set pins $pin boxes {}
  } elseif {$in_pins && $line eq "+ PORT"} {
    set rects {}
  } elseif {$in_pins && [regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x0 y0 x1 y1]} {
    lappend rects [list $layer $x0 $y0 $x1 $y1]
  } elseif {$in_pins && [regexp {^\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) N ;$} $line -> x y]} {
    set boxes [dict get $pins $pin boxes]
    foreach rect $rects {
      lassign $rect layer x0 y0 x1 y1
      lappend boxes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    dict set pins $pin boxes $boxes
  } else {
    puts "check_frozen: FAIL, line $number of [file tail $def] not read: $line"
    exit 1
  }
}
close $file
if {![llength $frozen_die] || ![llength $rows] || ![dict size $pins] || ![dict size $macros]} {
  puts "check_frozen: FAIL, [file tail $def] lacks its die, rows, macros or pins"
  exit 1
}

# Die and core
# The DEF holds rows, so its core is their bounding box, each row one site high.
set die [box_list [$block getDieArea]]
if {$die eq $frozen_die} {
  pass die "die [microns $die] um"
} else {
  fail die "die [microns $die] um, frozen [microns $frozen_die] um"
}

set core_x0 {}
set core_y0 {}
set core_x1 {}
set core_y1 {}
foreach row $rows {
  lassign $row site_name x y count step
  set site NULL
  foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $site_name]
    if {$found ne "NULL"} {
      set site $found
    }
  }
  if {$site eq "NULL"} {
    puts "check_frozen: FAIL, site $site_name of the DEF's rows is not in the database"
    exit 1
  }
  lappend core_x0 $x
  lappend core_y0 $y
  lappend core_x1 [expr {$x + $count * $step}]
  lappend core_y1 [expr {$y + [$site getHeight]}]
}
set frozen_core [list [tcl::mathfunc::min {*}$core_x0] [tcl::mathfunc::min {*}$core_y0] \
  [tcl::mathfunc::max {*}$core_x1] [tcl::mathfunc::max {*}$core_y1]]
set core [box_list [$block getCoreArea]]
if {$core eq $frozen_core} {
  pass core "core [microns $core] um"
} else {
  fail core "core [microns $core] um, frozen [microns $frozen_core] um"
}

# SRAM macros
# Each keeps its master, place and orientation; the database's orientation is given in DEF terms.
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set final_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    dict set final_macros [$inst getName] [list [[$inst getMaster] getName] $x $y \
      [dict get $def_orient [$inst getOrient]]]
  }
}
set changes {}
foreach name [lsort -unique [concat [dict keys $macros] [dict keys $final_macros]]] {
  if {![dict exists $final_macros $name]} {
    lappend changes "$name missing"
  } elseif {![dict exists $macros $name]} {
    lappend changes "$name added"
  } elseif {[dict get $final_macros $name] ne [dict get $macros $name]} {
    lappend changes "$name is [dict get $final_macros $name], frozen [dict get $macros $name]"
  }
}
if {[llength $changes]} {
  fail macros "macros, [llength $changes] changed: [join $changes {; }]"
} else {
  pass macros "macros, [dict size $macros] with their masters, places and orientations"
}

# Pins of the database
set final {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  dict set final $name direction [string tolower [$bterm getIoType]]
  dict set final $name use [$bterm getSigType]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[box_list $box]]
    }
  }
  dict set final $name boxes $boxes
}

# Ports
set changes {}
foreach name [lsort -unique [concat [dict keys $pins] [dict keys $final]]] {
  if {![dict exists $final $name]} {
    lappend changes "$name missing"
  } elseif {![dict exists $pins $name]} {
    lappend changes "$name added"
  } elseif {[dict get $final $name direction] ne [dict get $pins $name direction]
      || [dict get $final $name use] ne [dict get $pins $name use]} {
    lappend changes "$name [dict get $final $name direction] [dict get $final $name use],\
      frozen [dict get $pins $name direction] [dict get $pins $name use]"
  }
}
if {[llength $changes]} {
  fail ports "ports, [llength $changes] changed: [join [lrange $changes 0 9] {; }]"
} else {
  pass ports "ports, [dict size $pins] with their directions"
}

# Pin shapes
# Signal pins and the M7 supply straps alike, each shape on its layer
set signal_changes {}
set supply_changes {}
dict for {name figures} $pins {
  if {![dict exists $final $name]} {
    continue
  }
  set frozen_boxes [lsort [dict get $figures boxes]]
  set final_boxes [lsort [dict get $final $name boxes]]
  if {$frozen_boxes eq $final_boxes} {
    continue
  }
  set text "$name [llength $final_boxes] shapes, frozen [llength $frozen_boxes]"
  foreach box $final_boxes frozen_box $frozen_boxes {
    if {$box ne $frozen_box} {
      set text "$name has [lindex $box 0] [microns [lrange $box 1 end]], frozen [lindex $frozen_box 0]\
        [microns [lrange $frozen_box 1 end]]"
      break
    }
  }
  if {[dict get $figures use] in {POWER GROUND}} {
    lappend supply_changes $text
  } else {
    lappend signal_changes $text
  }
}
if {[llength $signal_changes]} {
  fail pins "pins, [llength $signal_changes] moved or reshaped: [join [lrange $signal_changes 0 9] {; }]"
} else {
  pass pins "pins, layer and shape of every signal pin"
}
if {[llength $supply_changes]} {
  fail {supply straps} "supply straps, [llength $supply_changes] nets changed: [join $supply_changes {; }]"
} else {
  set straps [tcl::mathop::+ {*}[lmap name [dict keys $pins] {
    expr {[dict get $pins $name use] in {POWER GROUND} ? [llength [dict get $pins $name boxes]] : 0}
  }]]
  pass {supply straps} "supply straps, $straps shapes"
}

# Pin order
# Edge of each signal pin from the die side it touches, then along the edge as in the hand-off's pin
# order: west and east from north to south, south and north from west to east.
proc edges {figures} {
  lassign $::die left bottom right top
  set order {}
  dict for {name pin} $figures {
    if {[dict get $pin use] in {POWER GROUND} || ![llength [dict get $pin boxes]]} {
      continue
    }
    lassign [lindex [dict get $pin boxes] 0] - x0 y0 x1 y1
    if {$x0 <= $left} {
      dict lappend order west [list [expr {-($y0 + $y1)}] $name]
    } elseif {$x1 >= $right} {
      dict lappend order east [list [expr {-($y0 + $y1)}] $name]
    } elseif {$y0 <= $bottom} {
      dict lappend order south [list [expr {$x0 + $x1}] $name]
    } elseif {$y1 >= $top} {
      dict lappend order north [list [expr {$x0 + $x1}] $name]
    } else {
      dict lappend order inside [list 0 $name]
    }
  }
  dict for {edge entries} $order {
    dict set order $edge [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
  }
  return $order
}
set frozen_order [edges $pins]
set final_order [edges $final]
set changes {}
set counts {}
foreach edge {west north east south inside} {
  set frozen_names [expr {[dict exists $frozen_order $edge] ? [dict get $frozen_order $edge] : {}}]
  set final_names [expr {[dict exists $final_order $edge] ? [dict get $final_order $edge] : {}}]
  if {[llength $frozen_names]} {
    lappend counts "$edge [llength $frozen_names]"
  }
  if {$frozen_names ne $final_names} {
    foreach name $final_names frozen_name $frozen_names {
      if {$name ne $frozen_name} {
        lappend changes "$edge has $name where 1.0 has $frozen_name"
        break
      }
    }
  }
}
if {[llength $changes]} {
  fail {pin order} "pin order, [join $changes {; }]"
} else {
  pass {pin order} "pin order, [join $counts {, }]"
}

if {[lsort $judged] ne [lsort $items]} {
  puts "check_frozen: FAIL, judged [join $judged {, }] instead of [join $items {, }]"
  exit 1
}
if {[llength $failures]} {
  puts "check_frozen: FAIL, [llength $failures] of [llength $items] items"
  exit 1
}
puts "check_frozen: PASS, [llength $items] of [llength $items] items"
