# Timing ECO on the routed database, with extracted parasitics at both corners

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(ORXEQ_SDC)

# Flow-only constraint, as in the clock tree stage
source [file join [file dirname [info script]] scan_en_free.tcl]

# Extracted parasitics
set spef $::env(RESULTS_DIR)/5_eco_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Violations before
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
utl::info FLW 940 [format "before: worst setup %.1f ps, worst hold %.1f ps" [expr {$setup_before * 1e12}] \
  [expr {$hold_before * 1e12}]]

if {$setup_before >= 0 && $hold_before >= 0} {
  utl::info FLW 941 "no violation, the routed database is kept as it is"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Repair
# In run eco-1 the incremental detailed route below reported 1.35 million violations at 40% with
# 46 GB in use, so it is only taken with ECO_REPAIR=1 until the routing step is mended.
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "1"} {
  utl::error FLW 944 "violations remain and the repair path is off (ECO_REPAIR=1 takes it)"
}

# Fillers come out so that new and resized cells can be legalized. Unchanged cells are locked
# around the legalization, so only the cells of this stage move.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set existing {}
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend existing $inst
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
repair_timing -setup -setup_margin 2 -verbose
repair_timing -hold -hold_margin 4 -verbose
foreach inst $existing {
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $existing {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of new, resized or moved cells lose their wires, so the router takes them again.
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 943 "[dict size $touched] nets to route again"
global_route -end_incremental

# Detailed routing of the changed nets, then fill again
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# Violations after
extract_parasitics -ext_model_file $::env(RCX_RULES)
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
utl::info FLW 942 [format "after: worst setup %.1f ps, worst hold %.1f ps" [expr {$setup_after * 1e12}] \
  [expr {$hold_after * 1e12}]]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
