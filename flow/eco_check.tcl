# One check of the ECO stage: extraction and timing of a routed database at both corners
#
# The session writes the SPEF and the figures of its round, and never the database, because the
# extraction rewrites the wires that it reads (flow/eco_figures.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set ::clock_tree_built 1
source $::env(ORXEQ_SDC)
source [file join [file dirname [info script]] scan_en_free.tcl]
source [file join [file dirname [info script]] crossing_margin.tcl]
source [file join [file dirname [info script]] scan_mode_free.tcl]
source [file join [file dirname [info script]] eco_figures.tcl]

set round $::env(ECO_ROUND)
set spef $::env(RESULTS_DIR)/5_4_eco_round$round.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
set figures [spef_figures $spef]
set line [figures_line "round $round, $::env(ECO_INPUT)" $figures]
utl::info FLW 940 $line

set out [open $::env(RESULTS_DIR)/5_4_eco_round$round.tcl w]
puts $out [list set figures $figures]
puts $out [list set misses [has_misses $figures]]
close $out
set out [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
puts $out "check: $line"
close $out
