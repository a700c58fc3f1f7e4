# SRAM placement from the data flow

source [file join [file dirname [info script]] plan.tcl]

# Find the wrappers' macros
set sram {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^(u_[a-z_]+)[./]u_macro$} [$inst getName] -> wrapper]} {
    utl::error FLW 901 "macro [$inst getName] is not inside an SRAM wrapper"
  }
  dict set sram $wrapper $inst
}

# Capture banks flush with the south edge
# Each pair faces a shared channel, u_*_a mirrored with its pins east and u_*_b with its pins west.
# u_ref_b and u_obs_a stand back to back, two halos apart, so no row is left between them.
set placement [list \
  u_ref_a [list $ref_a_x $core_ly MY] \
  u_ref_b [list $ref_b_x $core_ly R0] \
  u_obs_a [list $obs_a_x $core_ly MY] \
  u_obs_b [list $obs_b_x $core_ly R0]]

# Solver memories flush with the north edge
# u_system sits in the north-east corner with its pins west, u_corr mirrored across the solver channel.
# Both drop to the 0.048 um M4 grid below the edge, so their pins stay on tracks.
set corr_y [expr {floor(($core_uy - $corr_height) / 0.048) * 0.048}]
set system_y [expr {floor(($core_uy - $system_height) / 0.048) * 0.048}]
lappend placement \
  u_system [list $system_x $system_y R0] \
  u_corr [list $corr_x $corr_y MY]

foreach {wrapper where} $placement {
  if {![dict exists $sram $wrapper]} {
    utl::error FLW 902 "no macro found in $wrapper"
  }
  lassign $where x y orient
  set inst [dict get $sram $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 903 "[$inst getName] [[$inst getMaster] getName] at $x $y $orient"
}

if {[dict size $sram] != 6} {
  utl::error FLW 904 "found [dict size $sram] SRAMs, expected 6"
}
