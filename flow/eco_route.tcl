# Detailed route after an ECO round, then fill and the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_route.sdc
source [file join [file dirname [info script]] eco_figures.tcl]
set report $::env(REPORTS_DIR)/5_4_eco.rpt

# Whole design along its guides
# An ECO route of the changed nets alone stopped with DRT-1231 on this design (flow/eco.sh).
set block [ord::get_db_block]
set freed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr freed
  }
}
utl::info FLW 965 "every wire taken off, $freed nets are routed again along their guides"

# Detailed route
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
