# Liberty timing model of the routed orxeq at one corner

set corner $::env(TIMING_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
read_db $::env(ODB)
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# Table axes, in ps and fF
# The SDC's 5 fF is a point of the load axis. Its ideal edges (no driver) lie just below the
# transition axes, which the tables extrapolate to.
set data_slews {5 25 50 100 200 400}
set clock_slews {5 25 50 100}
set loads {1 5 10 20 30 40 60 80}
set sdc_load 5

# Constraints
# write_timing_model sets the port delays aside, so the view is the same with or without the
# reference pins that the SDC gives them after the tree. The SDC is read as before the tree, which
# keeps the port delays on the clock edges for the port slacks below, and the clocks are
# propagated here.
set ::clock_tree_built 0
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set data_ports [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set port
}]
proc set_slews {data clock} {
  set_input_transition $data $::data_ports
  set_input_transition $clock [get_ports $::clock_ports]
}

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner. A session of its own writes
# it, because a view written in the session that extracted came out up to 109 ps away from the layout.
# OpenSTA keeps a port load that was in place when the parasitics were read, so every load of the
# output tables below is followed by read_spef.
set spef $::env(SPEF)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "liberty_views: FAIL, [file tail $::env(ODB)] has no routing"
  exit 1
}
set_load [lindex $loads 0] [all_outputs]
if {[file exists $spef]} {
  read_spef $spef
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  if {[info exists ::env(EXTRACT_ONLY)] && $::env(EXTRACT_ONLY) eq "1"} {
    puts "liberty_views: wrote [file tail $spef]"
    exit
  }
}

# Insertion delay
# Least and greatest latency of each edge at every register and SRAM clock pin, midway between early
# and late, and the mean of the active edge
proc insertion {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      dict lappend found "$clock mean" [sta::time_sta_ui [lindex $corners 1]]
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set at_edge [::clock_arrival::at_vertex $vertex $edge 1]
        if {[dict exists $at_edge $clock]} {
          dict lappend found "$clock $edge" [sta::time_sta_ui [lindex [dict get $at_edge $clock] 1]]
        }
      }
    }
  }
  return $found
}
set comments {}
dict for {key times} [insertion] {
  lassign $key clock edge
  if {$edge ne "mean"} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%s mean %.1f min %.1f max %.1f ps over %d clock pins" $clock $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  puts "liberty_views: $corner insertion $line"
  lappend comments "  /* insertion at $corner, no driver: $line */"
}
if {[llength $comments] != 2} {
  puts "liberty_views: FAIL, insertion found for [llength $comments] clocks instead of clk and lite_clk"
  exit 1
}
lappend comments "  /* the SRAMs inside have typical views only, so every figure here that rests on them is an estimate */"

set view $::env(VIEW)
write_timing_model -library_name orxeq_$corner -cell_name orxeq $view

# Port slacks
# The reset ports' set_max_delay ignores clock latency, which a view cannot carry, so their setup
# is taken on the plain clock relation here and in check_liberty.tcl.
unset_path_exceptions -setup -from [all_inputs]
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $::clock_ports} {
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

# Crossings between the clocks
# The view leaves out the paths between clk and lite_clk registers, which are timed here with both
# clocks at their pins at once. Their worst slacks bound how far the top may move lite_clk against
# clk at the pins, and the view states that window.
set crossing {}
foreach {from to} {clk lite_clk lite_clk clk} {
  foreach side {max min} {
    set ends [find_timing_paths -from [all_registers -clock $from -clock_pins] \
      -to [all_registers -clock $to -data_pins] -path_delay $side]
    if {![llength $ends]} {
      puts "liberty_views: FAIL, no $side path from $from to $to"
      exit 1
    }
    dict set crossing "$from $side" [get_property [lindex $ends 0] slack]
  }
}
set late [expr {min([dict get $crossing "clk min"], [dict get $crossing "lite_clk max"])}]
set early [expr {min([dict get $crossing "clk max"], [dict get $crossing "lite_clk min"])}]
set line [format "lite_clk may reach its pin from %.1f ps before to %.1f ps after clk (crossings inside, derated)" $early $late]
puts "liberty_views: $corner $line"
lappend comments "  /* $line */"

# Input checks
# write_timing_model gives each check one value, taken without the derates and at the SDC's
# boundary. A top that derates the view scales its clock-to-output arcs but never its checks, and
# the port buffers and the clock tree slow down with the edges that the top brings. Each check
# becomes a table over the input's and the clock's transition, moved by the change in the derated
# port slack from the plain one. The two axes are swept one at a time.
set derated [port_slacks]
foreach slew $data_slews {
  set_slews $slew 0
  dict set by_data $slew [port_slacks]
}
foreach slew $clock_slews {
  set_slews 0 $slew
  dict set by_clock $slew [port_slacks]
}
set_slews 0 0
unset_timing_derate
set nominal [port_slacks]

set shifts {}
set largest 0.0
dict for {name pair} $nominal {
  foreach side {setup hold} index {0 1} {
    set reference [lindex [dict get $derated $name] $index]
    set plain [lindex $pair $index]
    set along_data [lmap slew $data_slews {lindex [dict get $by_data $slew $name] $index}]
    set along_clock [lmap slew $clock_slews {lindex [dict get $by_clock $slew $name] $index}]
    if {"none" in [list $reference $plain {*}$along_data {*}$along_clock]} {
      continue
    }
    set rows {}
    foreach data_slack $along_data {
      lappend rows [lmap clock_slack $along_clock {expr {$plain - ($data_slack + $clock_slack - $reference)}}]
    }
    dict set shifts $name $side $rows
    set largest [expr {max($largest, $plain - $reference)}]
  }
}

# Output tables
# write_timing_model builds each clock-to-output table from the slope of the driving cell, which
# leaves out the wire to the pin (scan_out[7] runs across the block). The tables are therefore
# taken from the layout, without the derates: the latest arrival and slew in the view and the
# earliest in a companion view for minimum delays (read_liberty -min), over the load and the
# clock's transition, the load swept at the SDC's boundary and the transition at its load. The
# arrival holds the load inside the block, so each output's own capacitance becomes 0 (an output
# that also feeds logic inside, such as a scan-out, would otherwise count that load twice).
proc output_figures {} {
  sta::worst_slack_cmd max
  set found {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
        if {$path ne "NULL"} {
          dict set found $name $rf $side arrival [sta::time_sta_ui [$path arrival]]
        }
        dict set found $name $rf $side slew [get_property $port slew_${side}_$rf]
      }
    }
  }
  return $found
}
foreach load $loads {
  if {$load != [lindex $loads 0]} {
    set_load $load [all_outputs]
    read_spef $spef
  }
  dict set by_load $load [output_figures]
  if {$load == $sdc_load} {
    foreach slew $clock_slews {
      set_slews 0 $slew
      dict set at_clock $slew [output_figures]
      dict set tree $slew [insertion]
    }
    set_slews 0 0
  }
}
if {![info exists at_clock]} {
  puts "liberty_views: FAIL, the load axis does not hold the SDC's $sdc_load fF"
  exit 1
}

# Table text
proc row {values} {
  return "\"[join [lmap value $values {format %.5f $value}] ", "]\""
}
proc output_values {name rf side} {
  set reference [dict get $::by_load $::sdc_load $name $rf $side arrival]
  set rows {}
  foreach slew $::clock_slews {
    set shift [expr {[dict get $::at_clock $slew $name $rf $side arrival] - $reference}]
    lappend rows [row [lmap load $::loads {expr {[dict get $::by_load $load $name $rf $side arrival] + $shift}}]]
  }
  return $rows
}
proc tree_values {clock edge side} {
  set values {}
  foreach slew $::clock_slews {
    lappend values [tcl::mathfunc::$side {*}[dict get $::tree $slew "$clock $edge"]]
  }
  return [row $values]
}
set templates [list \
  "  lu_table_template(data_clock) \{" \
  "    variable_1 : constrained_pin_transition;" \
  "    variable_2 : related_pin_transition;" \
  "    index_1([row $data_slews]);" \
  "    index_2([row $clock_slews]);" \
  "  \}" \
  "  lu_table_template(clock_load) \{" \
  "    variable_1 : input_net_transition;" \
  "    variable_2 : total_output_net_capacitance;" \
  "    index_1([row $clock_slews]);" \
  "    index_2([row $loads]);" \
  "  \}" \
  "  lu_table_template(load) \{" \
  "    variable_1 : total_output_net_capacitance;" \
  "    index_1([row $loads]);" \
  "  \}" \
  "  lu_table_template(clock) \{" \
  "    variable_1 : input_net_transition;" \
  "    index_1([row $clock_slews]);" \
  "  \}"]

# Finished views
# Every table of write_timing_model is rewritten from the figures above, so its own templates are
# dropped.
set file [open $view]
set lines [split [read $file] "\n"]
close $file
set pin ""
set type ""
set in_template 0
set placed 0
set checks 0
set outputs 0
set trees 0
set max_lines [list [lindex $lines 0] {*}$comments]
set min_lines [list "library (orxeq_${corner}_min) \{" {*}$comments]
foreach line [lrange $lines 1 end] {
  if {$in_template} {
    set in_template [expr {![regexp {^\s*\}\s*$} $line]}]
    continue
  }
  if {[regexp {^\s*lu_table_template\(} $line]} {
    set in_template 1
    continue
  }
  if {!$placed && [regexp {^\s*(type|cell)\s*\(} $line]} {
    lappend max_lines {*}$templates
    lappend min_lines {*}$templates
    set placed 1
  }
  set max_line $line
  set min_line $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[dict exists $by_load $sdc_load $pin] && [regexp {^(\s*capacitance : )[0-9.]+;$} $line -> head]} {
    set max_line "${head}0.0000;"
    set min_line $max_line
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set type [lindex [split $type _] 0]
  } elseif {[regexp {^\s*index_[12]\(} $line] && $type in {setup hold rising min max}} {
    continue
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent rf] && [dict exists $shifts $pin $type]} {
    set max_line "$indent${rf}_constraint(data_clock) \{"
    set min_line $max_line
  } elseif {[regexp {^(\s*)values\("([-0-9.]+)"\);$} $line -> indent value] && $type in {setup hold} \
      && [dict exists $shifts $pin $type]} {
    set rows [lmap shifted [dict get $shifts $pin $type] {row [lmap shift $shifted {expr {$value + $shift}}]}]
    set max_line "${indent}values([join $rows ", "]);"
    set min_line $max_line
    incr checks
  } elseif {[regexp {^(\s*)cell_(rise|fall)\(} $line -> indent rf] && $type eq "rising"} {
    set table cell
    set max_line "${indent}cell_$rf\(clock_load\) \{"
    set min_line $max_line
  } elseif {[regexp {^(\s*)(rise|fall)_transition\(} $line -> indent rf] && $type eq "rising"} {
    set table transition
    set max_line "${indent}${rf}_transition(load) \{"
    set min_line $max_line
  } elseif {[regexp {^(\s*)values\(} $line -> indent] && $type eq "rising"} {
    if {$table eq "cell"} {
      set max_line "${indent}values([join [output_values $pin $rf max] ", "]);"
      set min_line "${indent}values([join [output_values $pin $rf min] ", "]);"
      incr outputs
    } else {
      set max_line "${indent}values([row [lmap load $loads {dict get $by_load $load $pin $rf max slew}]]);"
      set min_line "${indent}values([row [lmap load $loads {dict get $by_load $load $pin $rf min slew}]]);"
    }
  } elseif {[regexp {^(\s*)cell_(rise|fall)\(scalar\) \{$} $line -> indent rf] && $type in {min max}} {
    set max_line "${indent}cell_$rf\(clock\) \{"
    set min_line $max_line
  } elseif {[regexp {^(\s*)values\(} $line -> indent] && $type in {min max}} {
    set max_line "${indent}values([tree_values $pin $rf $type]);"
    set min_line $max_line
    incr trees
  }
  lappend max_lines $max_line
  lappend min_lines $min_line
}
if {$checks == 0 || $outputs == 0 || $trees != 8} {
  puts "liberty_views: FAIL, $checks checks, $outputs output tables and $trees clock tree paths found in the written view"
  exit 1
}
set file [open $view w]
puts -nonewline $file [join $max_lines "\n"]
close $file
set min_view [file rootname $view]_min.lib
set file [open $min_view w]
puts -nonewline $file [join $min_lines "\n"]
close $file
puts [format "liberty_views: %d setup and hold checks over input and clock transition, moved by the block's own derates by up to %.1f ps" \
  $checks $largest]
puts "liberty_views: $outputs clock-to-output tables and 8 clock tree paths from the layout's arrivals"
puts "liberty_views: wrote $view and $min_view"
