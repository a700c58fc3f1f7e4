# Bad input for scripts/scan_shift.tcl: the last flops of chains 2 and 3 trade scan inputs

set block [ord::get_db_block]

# Tail flops, behind any output buffers
set tails {}
foreach chain {2 3} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  lappend tails [$driver findITerm SI]
}

lassign $tails first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
