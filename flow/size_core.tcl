# Core and die outline from the synthesized netlist at 56% starting utilization, 2:1 wide

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Cell and macro area
# A flop counts at its scan twin's size because the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $name {SDFH\1} twin]} {
    set master [$db findMaster $twin]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
set utilization 0.56
set aspect 0.5
set grid_y 0.54
set grid_x 0.432
set margin 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area * $aspect) / $grid_y) * $grid_y}]
set core_width [expr {round($core_height / $aspect / $grid_x) * $grid_x}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set start_util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set out [open $::env(WORK_HOME)/orxeq_core.mk w]
puts $out "# cells [format %.1f $cell_area] um2 with $flops flops at scan size, macros [format %.1f $macro_area] um2"
puts $out "# starting utilization [format %.2f $start_util]%"
puts $out "export DIE_AREA = 0 0 [format %.3f $die_width] [format %.3f $die_height]"
puts $out "export CORE_AREA = $margin $margin [format %.3f [expr {$margin + $core_width}]] [format %.3f [expr {$margin + $core_height}]]"
close $out
puts "core [format %.3f $core_width] x [format %.3f $core_height] um, starting utilization [format %.2f $start_util]%"
