# Detailed route of the nets that an ECO round changed, then fill and the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_route.sdc
source [file join [file dirname [info script]] eco_figures.tcl]
set report $::env(REPORTS_DIR)/5_4_eco.rpt

# Nets of pins without an access point
# An earlier try of this round stopped with DRT-1231 on these pins. Their nets had kept their wires,
# so the wires come off here and the router takes the nets from their guides.
set block [ord::get_db_block]
set stream [open $::env(ECO_FREE_PINS)]
set pin_names [split [string trim [read $stream]] "\n"]
close $stream
foreach pin_name $pin_names {
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$split < 0 || $inst eq "NULL" || [set iterm [$inst findITerm [string range $pin_name $split+1 end]]] eq "NULL"
      || [set net [$iterm getNet]] eq "NULL"} {
    utl::error FLW 957 "no net found on pin $pin_name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 958 "net [$net getName] of pin $pin_name has no guides"
  }
  utl::info FLW 959 "net [$net getName] of pin $pin_name is routed again"
}

# Whole design along its guides, where pins without access points stopped the earlier tries
if {$::env(ECO_ROUTE_ALL)} {
  set freed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  utl::info FLW 965 "every wire taken off, $freed nets are routed again along their guides"
}

# Detailed route
# The nets without wires are routed along their guides, around the wires that stand.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set router_violations [drt::detailed_route_num_drvs]
set out [open $report a]
puts $out "route: round $::env(ECO_ROUND), $router_violations violations"
close $out
if {$router_violations > 0} {
  utl::error FLW 947 "the ECO route left $router_violations violations, the routed database stands"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 948 "the ECO route left open nets, the routed database stands"
}

finish_eco
