# FLOP SWAP
# DFFHQN and SDFH differ in their pin lists, so each flop is rebuilt as a scan
# flop under its own name. SI and SE stay tied low until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster $scan_tie_cell]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set scan_name [regsub $scan_flop_pattern [[$inst getMaster] getName] $scan_flop_replacement]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan flop $scan_name for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  set tie [odb::dbInst_create $block $tie_master "scan_tie_$swapped"]
  set tie_net [odb::dbNet_create $block "scan_tie_net_$swapped"]
  [$tie findITerm $scan_tie_pin] connect $tie_net
  [$scan_inst findITerm SI] connect $tie_net
  [$scan_inst findITerm SE] connect $tie_net
  incr swapped
}
global_connect

# LEFT OUT
set plain [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    dict incr plain $master
  }
}
if {[dict size $plain] == 0} {
  set plain none
}
puts "scan insert: $swapped flops swapped, left as they are: $plain"
