# every DFFHQN becomes the SDFH of its drive and threshold voltage. odb refuses to swap masters
# of different pin counts, so each flop is rebuilt under its own name. Both have only QN, so the
# data keeps its polarity.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  $inst rename $name.plain
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  utl::error FLW 10 "[llength $plain] flops have no scan twin, such as [lindex $plain 0]."
}
utl::info FLW 11 "Scan: $swapped flops swapped to SDFH."
