# Floorplan geometry shared by the pin and macro scripts, in um from the core box

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# Macro sizes and spacing
set capture_width 16.72
set capture_height 84.0
set corr_width 8.36
set corr_height 28.0
set system_width 16.72
set system_height 21.6
set halo 2.0
set west_column 16.0
set capture_channel 19.0
set solver_channel 16.0

# Macro columns, west to east, snapped to the 0.432 um grid that sites and M5 tracks share
proc plan_snap {x} {
  return [expr {round($x / 0.432) * 0.432}]
}
set ref_a_x [plan_snap [expr {$core_lx + $west_column}]]
set ref_b_x [plan_snap [expr {$ref_a_x + $capture_width + $capture_channel}]]
set obs_a_x [plan_snap [expr {$ref_b_x + $capture_width + 2 * $halo}]]
set obs_b_x [plan_snap [expr {$obs_a_x + $capture_width + $capture_channel}]]
set system_x [expr {$core_ux - $system_width}]
set corr_x [plan_snap [expr {$system_x - $solver_channel - $corr_width}]]

# Sync bus between the capture block and the solver column
set sync_center [expr {($obs_b_x + $capture_width + $corr_x) / 2}]
