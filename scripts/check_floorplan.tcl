# Bank floorplan and scan check
#
# Holds a placed bank and the flow's settings to the specification's
# floorplan and scan targets. Run in openroad from the project's root with
# CHECK_SETTINGS, CHECK_SCAN_DEF (the stage after scan, before the tree and
# repair), CHECK_PLACED_DEF and CHECK_LEGAL (1 once legalized) set. Exits 1
# if any target is missed.

# Targets of the specification
set utilization_target 52.0
set utilization_tolerance 1.0
set keepout_least 2.0
set pin_edge north
set interface_order {access command response list event scan clock}
set macro_targets {
  fakeram_256x128   {MY west}
  fakeram_256x64    {R0 east}
  fakeregfile_64x64 {R0 east}
}
set chain_count 4
set top_layer M6

set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}
proc pass {text} {
  puts "pass: $text"
}

# Read the settings and the views
source $::env(CHECK_SETTINGS)
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master [dict keys $macro_targets] {
  read_lef $platform/lef/$master.lef
}

proc is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}
proc um {value} {
  ord::dbu_to_microns $value
}

puts "check: reading $::env(CHECK_PLACED_DEF)"
read_def $::env(CHECK_PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# Utilization by the specification: the cells of the stage after synthesis
# and scan over the rows, which are already cut away around the macros and
# their keep-outs
puts "check: counting the cells of $::env(CHECK_SCAN_DEF)"
set cell_area 0.0
set spare_area 0.0
set physical_area 0.0
set macro_area 0.0
set channel [open $::env(CHECK_SCAN_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> inst_name name]} {
    set master [[ord::get_db] findMaster $name]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* $inst_name]} {
      set spare_area [expr {$spare_area + $area}]
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[is_physical $master]} {
      set physical_area [expr {$physical_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
close $channel
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $row_area}]
set signoff_utilization [expr {100.0 * ($cell_area + $spare_area + $physical_area + $macro_area) / $core_area}]
puts [format "check: cells %.1f um2, rows outside the keep-outs %.1f um2, core %.1f um2" $cell_area $row_area $core_area]
if {$spare_area > 0} {
  puts [format "check: spare cells %.1f um2, counted apart: %.1f%% with them" $spare_area \
    [expr {100.0 * ($cell_area + $spare_area) / $row_area}]]
}
puts [format "check: utilization %.1f%% by the specification, %.1f%% as sign-off counts it" $utilization $signoff_utilization]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is off the target of %.0f%%" $utilization $utilization_target]
} else {
  pass [format "utilization %.1f%% is within %.0f point of %.0f%%" $utilization $utilization_tolerance $utilization_target]
}

# Macro orientation and edge, in the settings and in the layout
set orient_name {R0 R0 MY MY MX MX R180 R180}
foreach {master target} $macro_targets {
  lassign $target orientation edge
  set planned [lsearch -inline -exact -index 0 [lmap {m o e y} $macro_plan { list $m $o $e }] $master]
  if {$planned ne [list $master $orientation $edge]} {
    fail "settings place $master as [lrange $planned 1 2], not $orientation at the $edge edge"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    set placed [$inst getOrient]
    set at_edge [expr {$edge eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    if {$placed ne $orientation || !$at_edge} {
      fail "[$inst getName] ($master) is $placed, not $orientation at the $edge edge"
    } else {
      pass "[$inst getName] ($master) is $orientation at the $edge edge"
    }
  }
}

# Keep-outs: no cell within the keep-out of a macro
if {$macro_keepout < $keepout_least} {
  fail "settings give a keep-out of $macro_keepout um, under $keepout_least um"
}
set keepout [ord::microns_to_dbu $macro_keepout]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
proc in_keepout {box zone keepout} {
  expr {[$box xMax] > [$zone xMin] - $keepout && [$box xMin] < [$zone xMax] + $keepout &&
        [$box yMax] > [$zone yMin] - $keepout && [$box yMin] < [$zone yMax] + $keepout}
}

# No row enters a keep-out, so no legal cell can
set rows_inside 0
foreach row [$block getRows] {
  foreach macro $macros {
    if {[in_keepout [$row getBBox] [$macro getBBox] $keepout]} { incr rows_inside }
  }
}
if {$rows_inside} {
  fail "$rows_inside rows enter macro keep-outs"
} else {
  pass "no row lies within $macro_keepout um of a macro"
}

# Once legalized, no cell does either (global placement may still overlap)
if {$::env(CHECK_LEGAL)} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach macro $macros {
      if {[in_keepout [$inst getBBox] [$macro getBBox] $keepout]} {
        if {$intruders < 5} {
          puts "check: [$inst getName] lies in the keep-out of [$macro getName]"
        }
        incr intruders
      }
    }
  }
  if {$intruders} {
    fail "$intruders cells lie in macro keep-outs"
  } else {
    pass "no cell lies within $macro_keepout um of a macro"
  }
}

# Pins: every pin on the north edge, on a layer up to M6, interfaces in order
set group_of {}
foreach {group ports} $pin_groups {
  foreach port $ports { dict set group_of $port $group }
}
if {[dict keys $pin_groups] ne $interface_order} {
  fail "settings order the pin groups as [dict keys $pin_groups]"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set span {}
set off_edge 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  regsub {\[\d+\]$} $name {} port
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] != [$die yMax]} {
        puts "check: pin $name is not on the north edge"
        incr off_edge
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin $name is on [[$box getTechLayer] getName], above $top_layer"
      }
      set group [expr {[dict exists $group_of $port] ? [dict get $group_of $port] : "none"}]
      set x [$box xMin]
      if {![dict exists $span $group]} {
        dict set span $group [list $x $x]
      } else {
        lassign [dict get $span $group] low high
        dict set span $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
      }
    }
  }
}
if {$off_edge} {
  fail "$off_edge pins are off the $pin_edge edge"
} else {
  pass "every pin is on the $pin_edge edge"
}
if {[dict exists $span none]} {
  fail "some pins belong to no interface group"
}
set previous -1
set in_order 1
foreach group $interface_order {
  if {![dict exists $span $group]} {
    fail "no pin of the $group interface"
    continue
  }
  lassign [dict get $span $group] low high
  if {$low <= $previous} { set in_order 0 }
  set previous $high
}
if {$in_order} {
  pass "pin groups run west to east as [join $interface_order {, }]"
} else {
  fail "pin groups overlap or are out of order"
}

# Routing layers: settings and supply wires up to M6
foreach {name layers} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $layers -] end]
  if {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] > $top_level} {
    fail "settings route $name nets up to $highest, above $top_layer"
  }
}
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { incr high_wires }
    }
  }
}
if {$high_wires} {
  fail "$high_wires supply wires lie above $top_layer"
} else {
  pass "routing settings and supply wires stay on M1 to $top_layer"
}

# Scan: every flop is a scan flop on one of the chains, which are balanced
set scan_masters [dict values $scan_flop_map]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    fail "flop [$inst getName] ($master) has no scan"
  }
}
if {$chain_count != $scan_chain_count} {
  fail "settings stitch $scan_chain_count chains, not $chain_count"
}
# Follow a net through the buffers and inverters that repair put in, to the
# scan inputs and ports that it reaches
proc scan_reach {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found port [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found flop $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach {kind item} [scan_reach $net] {
      if {$kind eq "port"} {
        if {$item eq "scan_out\[$chain\]"} { set ended 1 }
        continue
      }
      if {$next ne "NULL"} {
        fail "chain $chain forks at [$item getName]"
        break
      }
      if {[dict get $flops [$item getName]]} {
        fail "chain $chain passes [$item getName] twice"
        break
      }
      dict set flops [$item getName] 1
      incr length
      set next [[$item findITerm QN] getNet]
    }
    set net $next
  }
  if {!$ended} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  }
  lappend lengths $length
}
set missing [llength [lmap {name seen} $flops { expr {$seen ? [continue] : $name} }]]
if {$missing} {
  fail "$missing scan flops are on no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths are unbalanced"
} else {
  pass "$chain_count chains of [join $lengths {, }] flops from scan_in to scan_out"
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
