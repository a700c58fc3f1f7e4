# Power of a placed or clock-tree database at TT, with placement parasitics and a workload's activity

# Sign-off's power check needs routed wires. Before routing we take the activity file that its
# workload simulation wrote (activity/activity.tcl of a sign-off run) and the placement's wire
# estimate, and write the same per-instance table, so scripts/power_table.py reads both alike.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    set files [glob $nldm/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      puts "power_placed: FAIL, [llength $files] TT views of $group $vt"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $nldm/$macro.lib
}

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(ORXEQ_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Workload activity
# Pins that the file does not name keep the default activity, and are counted. The file fills an
# array in sign-off's namespace.
namespace eval ::so {}
source $::env(ACTIVITY)
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$inst liberty_cell] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
    }
  }
}
close $table
puts [format "power_placed: %d of %d pins without workload activity (%.1f%%)" $unannotated $pins \
  [expr {100.0 * $unannotated / $pins}]]
if {$unannotated > 0.05 * $pins} {
  puts "power_placed: FAIL, more than 5% of the pins have no activity"
  exit 1
}
