# Detailed route of the nets that the ECO stage changed, then fill and the extracted figures

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(ORXEQ_SDC)
source [file join [file dirname [info script]] scan_en_free.tcl]
source [file join [file dirname [info script]] eco_figures.tcl]
source $::env(RESULTS_DIR)/5_4_eco_changes.tcl
define_process_corner -ext_model_index 0 X
set report $::env(REPORTS_DIR)/5_4_eco.rpt

# Detailed route
# The router's first pass still visits every tile of the die, and its memory grows with the tiles
# done, so it needs about the memory of the full detailed route (40 GB at 10 threads).
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set router_violations [drt::detailed_route_num_drvs]
dict set changes "router violations" $router_violations
if {$router_violations > 0} {
  write_report $report $before "" $changes
  utl::error FLW 947 "the ECO route left $router_violations violations, the routed database stands"
}
if {![design_is_routed -verbose]} {
  write_report $report $before "" $changes
  utl::error FLW 948 "the ECO route left open nets, the routed database stands"
}

# Fill and after
finish_eco $report $before $changes
