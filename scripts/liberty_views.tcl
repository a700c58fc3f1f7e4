# Liberty timing model of the routed orxeq at one corner

set corner $::env(TIMING_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
read_db $::env(ODB)
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# Constraints
# write_timing_model sets the port delays aside, so the view is the same with or without the
# reference pins that the SDC gives them after the tree. The SDC is read as before the tree, which
# keeps the port delays on the clock edges for the port slacks below, and the clocks are
# propagated here.
set ::clock_tree_built 0
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The view's output tables add the load that the top puts on each pin, so the SDC's 5 fF must stay
# out of the delays that write_timing_model takes. It is taken off before the parasitics, because
# OpenSTA keeps a load that was in place when they were read.
set loads {}
foreach port [all_outputs] {
  dict lappend loads [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] $port
}
set_load 0 [all_outputs]

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner. A session of its own writes
# it, because a view written in the session that extracted came out up to 109 ps away from the layout.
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
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  if {[info exists ::env(EXTRACT_ONLY)] && $::env(EXTRACT_ONLY) eq "1"} {
    puts "liberty_views: wrote [file tail $spef]"
    exit
  }
} else {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "liberty_views: [file tail $::env(ODB)] has no routing, parasitics estimated from placement"
}

# Insertion delay
# Mean, least and greatest latency of the active edge at every register and SRAM clock pin
set insertion {}
dict for {clock pins} [::clock_arrival::latencies {}] {
  set times {}
  dict for {pin corners} $pins {
    lappend times [sta::time_sta_ui [lindex $corners 1]]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%s mean %.1f min %.1f max %.1f ps over %d clock pins" $clock $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  puts "liberty_views: $corner insertion $line"
  lappend insertion "  /* insertion at $corner: $line */"
}
if {[llength $insertion] != 2} {
  puts "liberty_views: FAIL, insertion found for [llength $insertion] clocks instead of clk and lite_clk"
  exit 1
}

set view $::env(VIEW)
write_timing_model -library_name orxeq_$corner -cell_name orxeq $view

# Port slacks
# The reset ports' set_max_delay ignores clock latency, which a view cannot carry, so their setup
# is taken on the plain clock relation here and in check_liberty.tcl.
proc port_slacks {} {
  unset_path_exceptions -setup -from [all_inputs]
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

# Block OCV in the input checks
# write_timing_model also sets the derates aside, so the setup and hold constraints would miss 5%
# of the clock and data paths inside the block. A top that derates the view scales its
# clock-to-output arcs but never its checks. Each input's constraints are therefore moved by the
# change in its port slack when the derates are taken off.
set derated [port_slacks]
unset_timing_derate
set nominal [port_slacks]
set shifts {}
dict for {name pair} $derated {
  foreach side {setup hold} derated_slack $pair nominal_slack [dict get $nominal $name] {
    if {$derated_slack ne "none" && $nominal_slack ne "none"} {
      dict set shifts $name $side [expr {$nominal_slack - $derated_slack}]
    }
  }
}

# Output tables
# write_timing_model keeps one clock-to-output table an output, built from its latest arrival and the
# slope of the driving cell. Each table is moved onto the layout's own arrival at the SDC's load, the
# latest one in the view and the earliest one in a companion view for minimum delays (read_liberty
# -min). The loads go back on first, with the parasitics read again. The arrival then holds the
# load inside the block, so each output's own capacitance becomes 0 (an output that also feeds
# logic inside, such as a scan-out, would otherwise count that load twice).
dict for {load ports} $loads {
  set_load $load $ports
}
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set arrivals {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  dict set arrivals $name load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    foreach side {max min} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
      if {$path ne "NULL"} {
        dict set arrivals $name $rf $side [sta::time_sta_ui [$path arrival]]
      }
    }
  }
}

# Finished views
set file [open $view]
set lines [split [read $file] "\n"]
close $file
set pin ""
set type ""
set table ""
set shifted 0
set moved 0
set max_lines [list [lindex $lines 0] {*}$insertion]
set min_lines [list "library (orxeq_${corner}_min) \{" {*}$insertion]
foreach line [lrange $lines 1 end] {
  set min_line $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
    set table ""
  } elseif {[dict exists $arrivals $pin] && [regexp {^(\s*capacitance : )[0-9.]+;$} $line -> head]} {
    set line "${head}0.0000;"
    set min_line $line
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set type [lindex [split $type _] 0]
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\);$} $line -> axis]} {
    set axis [split [string map {" " ""} $axis] ,]
  } elseif {$type in {setup hold} && [dict exists $shifts $pin $type] \
      && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set line $head[format %.5f [expr {$value + [dict get $shifts $pin $type]}]]$tail
    set min_line $line
    incr shifted
  } elseif {$type eq "rising" && $table ne "" && [dict exists $arrivals $pin $table max] \
      && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set values [split [string map {" " ""} $values] ,]
    set load [dict get $arrivals $pin load]
    set i 0
    while {$i < [llength $axis] - 2 && [lindex $axis $i+1] < $load} {
      incr i
    }
    lassign [lrange $axis $i $i+1] load_0 load_1
    lassign [lrange $values $i $i+1] value_0 value_1
    set at_load [expr {$value_0 + ($value_1 - $value_0) * ($load - $load_0) / ($load_1 - $load_0)}]
    set late [expr {[dict get $arrivals $pin $table max] - $at_load}]
    set early [expr {[dict get $arrivals $pin $table min] - $at_load}]
    set line $head[join [lmap value $values {format %.5f [expr {$value + $late}]}] ,]$tail
    set min_line $head[join [lmap value $values {format %.5f [expr {$value + $early}]}] ,]$tail
    set table ""
    incr moved
  }
  lappend max_lines $line
  lappend min_lines $min_line
}
if {$shifted == 0 || $moved == 0} {
  puts "liberty_views: FAIL, $shifted constraints and $moved output tables found in the written view"
  exit 1
}
set file [open $view w]
puts -nonewline $file [join $max_lines "\n"]
close $file
set min_view [file rootname $view]_min.lib
set file [open $min_view w]
puts -nonewline $file [join $min_lines "\n"]
close $file
set largest [tcl::mathfunc::max 0.0 {*}[lmap {name sides} $shifts {tcl::mathfunc::max {*}[dict values $sides]}]]
puts [format "liberty_views: %d setup and hold constraints moved by the block's own derates, by up to %.1f ps" $shifted $largest]
puts "liberty_views: $moved clock-to-output tables moved onto the layout's arrivals at the SDC's load"
puts "liberty_views: wrote $view and $min_view"
