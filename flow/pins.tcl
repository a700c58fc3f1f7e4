# Pin plan: interfaces by edge, sync bus at equal x on M5

source [file join [file dirname [info script]] plan.tcl]

proc place_column {pins layer x y_top y_bottom} {
  set pitch [expr {($y_top - $y_bottom) / max(1, [llength $pins] - 1)}]
  set y $y_top
  foreach pin $pins {
    set track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $pin -layer $layer -location [list $x $track] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

proc bus {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# West edge, north to south
set west [concat \
  [bus s_lite_awaddr 11 0] s_lite_awvalid s_lite_awready \
  [bus s_lite_wdata 31 0] [bus s_lite_wstrb 3 0] s_lite_wvalid s_lite_wready \
  [bus s_lite_bresp 1 0] s_lite_bvalid s_lite_bready \
  [bus s_lite_araddr 11 0] s_lite_arvalid s_lite_arready \
  [bus s_lite_rdata 31 0] [bus s_lite_rresp 1 0] s_lite_rvalid s_lite_rready \
  lite_clk lite_rst_n clk rst_n scan_mode scan_en [bus scan_in 7 0] \
  [bus s_obs_tdata 31 0] s_obs_tvalid s_obs_tready \
  [bus s_ref_tdata 31 0] s_ref_tvalid s_ref_tready]
place_column $west M4 0 [expr {$core_uy - 1}] [expr {$core_ly + 1}]

# East edge, below the system SRAM
set east [concat irq [bus scan_out 7 0] \
  [bus m_out_tdata 63 0] m_out_tvalid m_out_tready m_out_tuser m_out_tlast]
place_column $east M4 $die_ux [expr {$core_uy - $system_height - 2 * $halo - 1}] [expr {$core_ly + 1}]

# Sync bus
# South and north pins share x on M5 tracks so that stacked instances connect by abutment. Tracks
# within 0.4 um of an M5 strap pair are skipped to leave the pins a clear way into the core.
set strap_pitch 4.32
set strap_offset 2.16
set strap_span 0.312
set x [expr {0.012 + round(($sync_center - 20 * 0.192 - 0.012) / 0.048) * 0.048}]
for {set i 0} {$i < 40} {incr i} {
  while 1 {
    set phase [expr {fmod($x - $core_lx - $strap_offset + 0.4, $strap_pitch)}]
    if {$phase > $strap_span + 0.8} {
      break
    }
    set x [expr {$x + 0.048}]
  }
  place_pin -pin_name "sync_s_i\[$i\]" -layer M5 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "sync_n_o\[$i\]" -layer M5 -location [list $x $die_uy] -force_to_die_boundary
  set x [expr {$x + 0.192}]
}
