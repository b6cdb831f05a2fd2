# Scan insertion on the database

# Replace every flop that has a scan twin by that twin, under the same
# instance name, with its scan enable on the port. The scan inputs stay open
# until the chains are stitched after placement.
proc swap_scan_flops {flop_map enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set flops [lmap inst [$block getInsts] {
    expr {[dict exists $flop_map [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  foreach inst $flops {
    set name [$inst getName]
    set master [$db findMaster [dict get $flop_map [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
  }
  puts "scan: swapped [llength $flops] flops"
  return [llength $flops]
}

# Stitch the scan flops into chains by location: a serpentine through
# horizontal bands, cut into chains of equal length. Each scan output port
# takes the last flop's output, and its old driver goes.
proc stitch_scan_chains {chain_count flop_masters in_port out_port band_um} {
  set block [ord::get_db_block]
  set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $flop_masters} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set ordered [lmap entry $keyed { lindex $entry 3 }]
  set total [llength $ordered]
  if {$total < $chain_count} {
    error "scan: $total scan flops for $chain_count chains"
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]

    # Start at the scan input port
    set in_term [$block findBTerm "$in_port\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${in_port}_$chain"]
      $in_term connect $previous
    }

    # Thread the flops
    foreach inst [lrange $ordered $first $last] {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # End at the scan output port and drop the tie cell that drove it
    set out_term [$block findBTerm "$out_port\[$chain\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set others [lmap iterm [$old_net getITerms] {
        expr {[string match TIE* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
      }]
      if {[llength $others] == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
    puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
  }
}
