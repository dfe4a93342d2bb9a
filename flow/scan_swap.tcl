source flow/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# FLOP SWAP
# Each plain flop becomes the scan flop of the same drive and threshold, keeping its name, place and
# nets. SDFH has the same QN polarity as DFFHQN. The reset synchronisers use DFFASRHQN, which has no
# scan twin, so they stay out of the chains.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp $scan_masters [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  regexp $scan_masters [[$inst getMaster] getName] -> drive threshold
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "swapped [llength $flops] flops to scan flops"
global_connect

write_db $build_dir/3_scan.odb
