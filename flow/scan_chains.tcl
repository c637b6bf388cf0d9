# procs shared by the levels' stitching hooks

# the clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# threads one chain from its scan_in port through the flops in order to its scan_out port; the
# RTL ties scan_out low, so the port leaves that net for the chain's last output
proc stitch_chain {chain flops} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName].scan]
      $output connect $net
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $net
  utl::info FLW 21 "Scan chain $chain: [llength $flops] flops."
}

# removes the tie cells and buffers that nothing reads any more
proc remove_unread_ties {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
      set read 0
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[$pin isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set read 1 }
      }
      if {$read} continue
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { odb::dbNet_destroy [$pin getNet] }
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
