# Top scan chains

# The clock port behind a clock pin, followed back through clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set gate ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set gate [$other getInst] }
    }
    if {$gate eq "" || [$gate findITerm CLK] eq "NULL"} {
      return ""
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

# Order flops in a serpentine through horizontal bands
proc serpentine {flops band_um} {
  set band [expr {round($band_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed [lmap inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    list $row [expr {$row % 2 ? -$x : $x}] $inst
  }]
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Thread flops from a start net and return the net of the last output
proc thread_chain {start_net flops} {
  set block [ord::get_db_block]
  set previous $start_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  return $previous
}

# Stitch the top's own flops. Chains 0 to 7 take an equal share of the
# clk_core flops, split from west to east, behind the four chains of their
# bank, so chain b enters bank b at scan_in[b], leaves it, runs through its
# share and ends at scan_out[b]. Every bank pin then stays on the net that
# synthesis gave it, and only the scan outputs are rewired. Chain 8 takes
# every clk_axil flop and ends at scan_out[8].
proc stitch_top_chains {flop_masters band_um} {
  set block [ord::get_db_block]
  set core {}
  set axil {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $flop_masters} continue
    switch [clock_port_of [$inst findITerm CLK]] {
      clk_core { lappend core $inst }
      clk_axil { lappend axil $inst }
      default  { error "scan: [$inst getName] is on neither clock" }
    }
  }

  # Split the core flops from west to east
  set by_x [lmap inst $core { list [lindex [$inst getLocation] 0] $inst }]
  set core [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
  set total [llength $core]
  for {set chain 0} {$chain < 8} {incr chain} {
    set share [lrange $core [expr {$chain * $total / 8}] [expr {($chain + 1) * $total / 8 - 1}]]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set start [$out_term getNet]
    set bank_pin [[$block findInst u_bank$chain] findITerm "scan_out\[3\]"]
    if {$start eq "NULL" || [$bank_pin getNet] ne $start} {
      error "scan: scan_out\[$chain\] is not on u_bank$chain/scan_out\[3\]"
    }
    set last [thread_chain $start [serpentine $share $band_um]]
    $out_term disconnect
    $out_term connect $last

    # Rename the bank's output net, which still bears the port's name and
    # would be written out as a second driver of the port
    $start rename "u_bank${chain}_scan_out"
    puts "scan: chain $chain has [llength $share] top flops and the chains of u_bank$chain"
  }

  # Chain 8 replaces the tie cell on scan_out[8]
  set in_term [$block findBTerm "scan_in\[8\]"]
  set start [$in_term getNet]
  if {$start eq "NULL"} {
    set start [odb::dbNet_create $block scan_in_8]
    $in_term connect $start
  }
  set last [thread_chain $start [serpentine $axil $band_um]]
  set out_term [$block findBTerm "scan_out\[8\]"]
  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $last
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan: chain 8 has [llength $axil] clk_axil flops"
}
