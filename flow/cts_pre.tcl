# Clock tree preparation

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and up and mostly on
# M5, which has 19, so the builder is given M5's figures to avoid buffering for a wire that is
# three times too resistive.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# Left on the net, the six SRAM clock pins would get a macro tree of their own that reaches them
# well ahead of the registers. They are taken off here and joined to the register tree afterwards.
set ::orxeq_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::orxeq_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::orxeq_sram_clocks] SRAM clock pins held off the tree"
