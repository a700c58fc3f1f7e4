# Liberty view of orxeq against its extracted layout, at one corner and two boundary conditions

set corner $::env(TIMING_CORNER)
set figures $::env(LAYOUT_FIGURES)
set limit 10.0

# Boundary conditions
# The first is the SDC's own (no driver, 5 fF). The second has slow edges on every input and clock
# pin and five times the load, each between two points of the view's axes, so that every table is
# read away from the points that it was built from.
set conditions {
  sdc  {data 0 clock 0 load 5}
  slow {data 150 clock 40 load 25}
}

# Port slacks
# Port delays count from the clock edge at the port on both sides, because the view has no register
# to serve as a reference pin. The SDC is therefore read as before the tree and the clocks are
# propagated afterwards. Budgets, period and uncertainty are then equal on both sides, so a change in
# a port's slack is a change in its setup or hold constraint, or in its clock-to-output delay. The
# reset ports' set_max_delay ignores clock latency, which a view cannot carry, so their setup is
# taken on the plain clock relation on both sides.
proc read_constraints {} {
  set ::clock_tree_built 0
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  unset_path_exceptions -setup -from [all_inputs]
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend ports [get_full_name $pin]
    }
  }
  return $ports
}

# OpenSTA times a load that is set after the parasitics wrongly until they are read again, so on the
# layout side each condition is followed by read_spef.
proc apply_condition {condition} {
  set clocks [clock_ports]
  set data [lmap port [all_inputs] {
    if {[get_full_name $port] in $clocks} {
      continue
    }
    set port
  }]
  set_input_transition [dict get $condition data] $data
  set_input_transition [dict get $condition clock] [get_ports $clocks]
  set_load [dict get $condition load] [all_outputs]
}

proc port_slacks {} {
  set sources [clock_ports]
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $sources} {
      continue
    }

    # An input that drives nothing, or one held by case analysis, gets a slack from OpenSTA all the
    # same
    set pin [sta::get_port_pin $port]
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq "" || [sta::pin_case_logic_value $pin] in {0 1}} {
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

  set spef $::env(SPEF)
  if {![file exists $spef]} {
    puts "check_liberty: FAIL, $spef is missing"
    exit 1
  }
  set file [open $figures w]
  puts $file "corner $corner [file tail $::env(ODB)]"
  dict for {name condition} $conditions {
    apply_condition $condition
    read_spef $spef
    puts $file "condition $name"

    # Insertion at every register and SRAM clock pin, rising and falling edge
    set insertion {}
    dict for {clock pins} [::clock_arrival::latencies {}] {
      dict for {pin corners} $pins {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
          set at_edge [::clock_arrival::at_vertex $vertex $edge 1]
          if {[dict exists $at_edge $clock]} {
            dict lappend insertion "$clock $edge" [sta::time_sta_ui [lindex [dict get $at_edge $clock] 1]]
          }
        }
      }
    }
    dict for {key times} $insertion {
      puts $file [format "insertion %s %.2f %.2f" $key [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }

    set slacks [port_slacks]
    dict for {port pair} $slacks {
      puts $file "port $port $pair"
    }
    puts "check_liberty: $corner $name, layout slacks of [dict size $slacks] ports and [dict size $insertion] insertions"
  }
  close $file
  puts "check_liberty: $corner layout figures written to $figures"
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

# Layout figures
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
set condition ""
foreach line [lrange $lines 1 end] {
  if {[regexp {^condition (\S+)$} $line -> condition]} {
  } elseif {[regexp {^insertion (\S+) (rise|fall) (\S+) (\S+)$} $line -> clock edge earliest latest]} {
    dict set layout $condition insertion "$clock $edge" [list $earliest $latest]
  } elseif {[regexp {^port (\S+) (\S+) (\S+)$} $line -> name setup hold]} {
    dict set layout $condition ports $name [list $setup $hold]
  } else {
    puts "check_liberty: FAIL, unparsed line in $figures: $line"
    exit 1
  }
}

# Insertion as OpenSTA reads it from the view's clock tree path arcs
proc view_insertion {} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 2
  set report [sta::redirect_string_end]
  set found {}
  set clock ""
  set edge ""
  foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
    } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency} $line -> earliest latest]} {
      dict set found "$clock $edge" [list $earliest $latest]
    }
  }
  return $found
}

# Comparison
set failures {}
set verdicts {}
dict for {name condition} $conditions {
  set before [llength $failures]
  if {![dict exists $layout $name ports]} {
    lappend failures "$name: no layout figures"
    continue
  }
  apply_condition $condition
  set model [port_slacks]
  set worst 0.0
  set worst_port none
  set compared 0
  dict for {port pair} [dict get $layout $name ports] {
    if {![dict exists $model $port]} {
      lappend failures "$name $port is missing from the view"
      continue
    }
    foreach side {max min} layout_slack $pair model_slack [dict get $model $port] {
      if {$layout_slack eq "none" && $model_slack eq "none"} {
        continue
      }
      if {$layout_slack eq "none" || $model_slack eq "none"} {
        lappend failures "$name $port $side: layout $layout_slack, view $model_slack"
        continue
      }
      incr compared
      set difference [expr {$model_slack - $layout_slack}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_port "$port $side"
      }
      if {abs($difference) > $limit} {
        lappend failures [format "%s %s %s: layout %.1f, view %.1f, difference %+.1f ps" $name $port $side \
          $layout_slack $model_slack $difference]
      }
    }
  }
  if {$compared == 0} {
    lappend failures "$name: no port was timed"
  }
  puts [format "check_liberty: %s %s (data %s ps, clock %s ps, load %s fF), %s against %s, %d port slacks compared" \
    $corner $name [dict get $condition data] [dict get $condition clock] [dict get $condition load] \
    [file tail $view] $database $compared]
  puts [format "check_liberty: %s %s worst difference %+.1f ps at %s (limit %.0f)" $corner $name $worst $worst_port $limit]

  set stated [view_insertion]
  dict for {key range} [dict get $layout $name insertion] {
    lassign $range layout_earliest layout_latest
    if {![dict exists $stated $key]} {
      lappend failures "$name: the view states no insertion for $key"
      continue
    }
    lassign [dict get $stated $key] view_earliest view_latest
    puts [format "check_liberty: %s %s insertion %-13s layout %.1f to %.1f, view %.1f to %.1f ps" $corner $name \
      $key $layout_earliest $layout_latest $view_earliest $view_latest]
    if {abs($view_earliest - $layout_earliest) > $limit || abs($view_latest - $layout_latest) > $limit} {
      lappend failures [format "%s insertion %s: layout %.1f to %.1f, view %.1f to %.1f ps" $name $key \
        $layout_earliest $layout_latest $view_earliest $view_latest]
    }
  }
  set apart [expr {[llength $failures] - $before}]
  lappend verdicts [format "%s %s" $name [expr {$apart ? "FAIL ($apart apart)" : "PASS"}]]
}

foreach failure [lrange $failures 0 19] {
  puts "check_liberty: $failure"
}
if {[llength $failures] > 20} {
  puts "check_liberty: and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
  puts "check_liberty: FAIL, $corner, [join $verdicts {, }]"
  exit 1
}
puts "check_liberty: PASS, $corner, [join $verdicts {, }]"
