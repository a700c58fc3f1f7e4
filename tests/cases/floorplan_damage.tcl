# Bad input for scripts/check_floorplan.tcl: a turned macro, a moved sync pin and a broken chain

set block [ord::get_db_block]

set macro [$block findInst u_corr/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R90

set pin [lindex [[$block findBTerm {sync_n_o[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {[$box xMin] + 1000}]
set width [$box getDX]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm {sync_n_o[5]}]]
odb::dbBox_create $pin $layer $x $bottom [expr {$x + $width}] $top
$pin setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
