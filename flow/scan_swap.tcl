# Scan flops in place of plain flops, scan enable connected

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Swap
# Only DFFHQN has a scan twin (SDFH, same drive and pins plus SE and SI). The asynchronous flops of
# the reset synchronizers have none and stay off the chains. swapMaster refuses a master with more
# pins, so each flop is recreated under its own name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $name {SDFH\1} twin]} {
    if {[$master isSequential]} {
      dict incr kept $name
    }
    continue
  }
  set flop [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $flop]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en_net
  incr swapped
}
utl::info FLW 910 "scan swap: $swapped flops swapped, others kept: $kept"
