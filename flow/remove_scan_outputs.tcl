source flow/setup.tcl
set block [ord::get_db_block]

# The scan outputs exist only in the layout, so the equivalence copy of the netlist leaves them out.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQ_NETLIST)
