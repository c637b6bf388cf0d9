# clock wires on M5
set_wire_rc -clock -layer M5

# The tree builder would give the banks a macro tree of their own, which clocks them well before
# their flops. Their clock pins leave the clock net here and join the register tree once it is built.
set ::bank_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::bank_clocks [$inst getName]
  $pin disconnect
}
utl::info FLW 60 "Clock pins of [llength $::bank_clocks] banks held out of the tree."
