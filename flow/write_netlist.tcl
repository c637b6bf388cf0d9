read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)

# the copy for the equivalence check has no taps or fill, and no scan outputs, which the RTL ties low

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  if {[$bterm getNet] ne "NULL"} { [$bterm getNet] setDoNotTouch 0 }
  odb::dbBTerm_destroy $bterm
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_EQUIVALENCE)
