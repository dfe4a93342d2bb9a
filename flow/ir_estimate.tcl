# Static IR drop estimate, for designing the power grid before a layout is routed.
#
# The grid of any saved stage (placement onwards) is solved at SS with the block's M9 straps as
# sources, as the block's pins are fed at the top. Cell power comes from the timer at an input
# activity of 0.1; each macro takes its Liberty power plus the figure that the statement of work
# gives for the IR analysis (1.5 mW for a 256x64 macro, 1.0 mW for the others). The platform
# gives M8 and M9 no resistance, so they take M7's sheet resistance here.
#
# This is the flow's own estimate and no sign-off figure: sign-off solves the routed layout with the
# workload's activity.
source flow/setup.tcl
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 1.25311E-02 -capacitance 1.47030E-01
  [$tech findLayer $layer] setResistance [$m7 getResistance]
}
if {[$m7 getResistance] == 0} {
  error "M7 has no sheet resistance in the technology LEF"
}
set_layer_rc -via V8 -resistance 6.30E-03
estimate_parasitics -placement

set_power_activity -input -activity 0.1
set macro_mw {fakeram_256x64 1.5 fakeram7_128x64 1.0 fakeram7_64x28 1.0 fakeregfile_64x64 1.0
  fakeregfile_32x46 1.0}
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} continue
  set name [$inst getName]
  set liberty_w [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
  set watts [expr {$liberty_w + 1e-3 * [dict get $macro_mw $master]}]
  set_pdnsim_inst_power -inst $name -power $watts
  lappend macros [string map {\\ {}} $name]
  puts [format "macro %-45s %-18s %.2f mW" $name $master [expr {1e3 * $watts}]]
}

set out $::env(FLOW_IR_OUT)
file mkdir $out
foreach {net volts} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $out/$net.voltage.csv -enable_em \
    -em_outfile $out/$net.current.csv
  # Worst pin of each macro, and the worst standard cell.
  set fh [open $out/$net.voltage.csv]
  gets $fh
  set worst {}
  set worst_cell {"" 0.0}
  while {[gets $fh line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set inst [string map {\\ {}} $inst]
    set drop [expr {$net eq "VDD" ? 0.63 - $volts : $volts}]
    if {$inst in $macros} {
      if {![dict exists $worst $inst] || $drop > [dict get $worst $inst]} {
        dict set worst $inst $drop
      }
    } elseif {$drop > [lindex $worst_cell 1]} {
      set worst_cell [list $inst $drop]
    }
  }
  close $fh
  foreach inst [lsort $macros] {
    puts [format "drop %s %-45s %5.1f mV %5.2f %%" $net $inst [expr {1e3 * [dict get $worst $inst]}] \
      [expr {100 * [dict get $worst $inst] / 0.63}]]
  }
  puts [format "drop %s cells %-39s %5.1f mV %5.2f %%" $net [lindex $worst_cell 0] \
    [expr {1e3 * [lindex $worst_cell 1]}] [expr {100 * [lindex $worst_cell 1] / 0.63}]]
}
