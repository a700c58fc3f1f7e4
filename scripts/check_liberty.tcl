# Liberty view of orxeq against its extracted layout, at one corner

set corner $::env(TIMING_CORNER)
set figures $::env(LAYOUT_FIGURES)
set limit 10.0

# Port slacks
# Port delays count from the clock edge at the port on both sides, because the view has no register
# to serve as a reference pin. The SDC is therefore read as before the tree and the clocks are
# propagated afterwards. Budgets, period and uncertainty are then equal on both sides, so a change in
# a port's slack is a change in its setup or hold constraint, or in its clock-to-output delay. The
# reset ports' set_max_delay ignores clock latency, which a view cannot carry, so their setup is
# taken on the plain clock relation on both sides. The SDC comes ahead of the parasitics, because
# OpenSTA times a load that is set after them wrongly until they are read again.
proc read_constraints {} {
  set ::clock_tree_built 0
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  unset_path_exceptions -setup -from [all_inputs]
}

proc port_slacks {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $sources} {
      continue
    }

    # An input that drives nothing gets a slack from OpenSTA all the same
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    if {$vertex eq ""} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    set driving [$edges has_next]
    $edges finish
    set pair {}
    foreach side {slack_max slack_min} {
      set slack [get_property $port $side]
      set timed [expr {[string is double -strict $slack] && abs($slack) < 1e9}]
      lappend pair [expr {$timed && ($driving || [get_property $port direction] ne "input") ? $slack : "none"}]
    }
    dict set slacks $name $pair
  }
  return $slacks
}

# Layout side, in openroad
if {[info commands ::ord::get_db_block] ne ""} {
  source $::env(PLATFORM_TCL)
  set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
  read_db $::env(ODB)
  foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
  read_constraints

  # Parasitics
  # Before routing the wires are estimated, with clock wires on M5 as the flow estimates them.
  set spef $::env(SPEF)
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[file exists $spef]} {
    read_spef $spef
  } elseif {$routed} {
    puts "check_liberty: FAIL, $spef is missing"
    exit 1
  } else {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "check_liberty: [file tail $::env(ODB)] has no routing, parasitics estimated from placement"
  }

  set slacks [port_slacks]
  set file [open $figures w]
  puts $file "corner $corner [file tail $::env(ODB)]"
  dict for {name pair} $slacks {
    puts $file "$name $pair"
  }
  close $file
  puts "check_liberty: $corner layout slacks of [dict size $slacks] ports written to $figures"
  exit 0
}

# View side, in sta
set view $::env(VIEW)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}
set min_view [file rootname $view]_min.lib
read_liberty -max $view
read_liberty -min $min_view

# One instance of the view
set cell [lindex [get_lib_cells orxeq_$corner/orxeq] 0]
if {$cell eq ""} {
  puts "check_liberty: FAIL, $view has no cell orxeq in a library orxeq_$corner"
  exit 1
}
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> range
  }
  lappend names $name
  lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
  lappend connections ".$name\($name\)"
}
$ports finish
set wrapper [file rootname $figures]_wrapper.v
set file [open $wrapper w]
puts $file "module orxeq_single ([join $names ", "]);"
puts $file [join $declarations "\n"]
puts $file "  orxeq u_block ([join $connections ", "]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design orxeq_single
read_constraints

set model [port_slacks]

# Layout slacks
if {![file exists $figures]} {
  puts "check_liberty: FAIL, $figures is missing"
  exit 1
}
set file [open $figures]
set lines [split [string trim [read $file]] "\n"]
close $file
if {![regexp {^corner (\S+) (\S+)$} [lindex $lines 0] -> figures_corner database] || $figures_corner ne $corner} {
  puts "check_liberty: FAIL, $figures is not from corner $corner"
  exit 1
}
set layout {}
foreach line [lrange $lines 1 end] {
  if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name setup hold]} {
    puts "check_liberty: FAIL, unparsed line in $figures: $line"
    exit 1
  }
  dict set layout $name [list $setup $hold]
}

# Comparison
set failures {}
set worst 0.0
set worst_port none
set compared 0
dict for {name pair} $layout {
  if {![dict exists $model $name]} {
    lappend failures "$name is missing from the view"
    continue
  }
  foreach side {max min} layout_slack $pair model_slack [dict get $model $name] {
    if {$layout_slack eq "none" && $model_slack eq "none"} {
      continue
    }
    if {$layout_slack eq "none" || $model_slack eq "none"} {
      lappend failures "$name $side: layout $layout_slack, view $model_slack"
      continue
    }
    incr compared
    set difference [expr {$model_slack - $layout_slack}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_port "$name $side"
    }
    if {abs($difference) > $limit} {
      lappend failures [format "%s %s: layout %.1f, view %.1f, difference %+.1f ps" $name $side $layout_slack $model_slack $difference]
    }
  }
}
if {[dict size $layout] == 0 || $compared == 0} {
  lappend failures "no port was timed"
}
puts [format "check_liberty: %s, %s against %s, %d port slacks compared" $corner [file tail $view] $database $compared]
puts [format "check_liberty: %s worst difference %+.1f ps at %s (limit %.0f)" $corner $worst $worst_port $limit]
foreach failure [lrange $failures 0 19] {
  puts "check_liberty: $failure"
}
if {[llength $failures] > 20} {
  puts "check_liberty: and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
  puts "check_liberty: FAIL, $corner, [llength $failures] port figures apart"
  exit 1
}
puts "check_liberty: PASS, $corner"
