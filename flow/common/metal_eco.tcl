# Metal-only ECO with spare cells

# A change is written as gates of the spare kinds, in the commands below,
# and applied to a routed database that holds spare groups named
# spare_NN_KIND. A net is named by a new name of the change, or by an
# existing pin as {INSTANCE PIN}, which stands for the net on that pin.

# Collect the spare cells by kind, with their group and centre
proc eco_read_spares {} {
  set block [ord::get_db_block]
  set ::eco_spares {}
  set ::eco_used {}
  set ::eco_gates {}
  set ::eco_moves {}
  set ::eco_new_nets {}
  set ::eco_changed_nets {}
  set ::eco_gate_inst {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)$} [$inst getName] -> group kind]} continue
    if {$kind eq "tie"} continue
    regsub {^inv[01]$} $kind inv kind
    lappend ::eco_spares [list $kind [scan $group %d] $inst {*}[eco_centre $inst]]
  }
  puts "eco: [llength $::eco_spares] spare cells found"
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Resolve a net reference, creating a new net on first use
proc eco_net {ref} {
  set block [ord::get_db_block]
  if {[llength $ref] == 2} {
    lassign $ref name pin
    set iterm [[eco_find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: no pin $pin on $name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco: pin $name/$pin has no net"
    }
    return $net
  }
  set net [$block findNet $ref]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $ref]
    lappend ::eco_new_nets $ref
  } elseif {[lsearch -exact $::eco_new_nets $ref] < 0} {
    error "eco: net $ref exists in the layout; name an existing net by one of its pins"
  }
  return $net
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_changed_nets [$net getName] $net
  }
}

# Take the free spare of a kind that is nearest to an anchor, by Manhattan
# distance between centres, the lower group first on a tie. The anchor is a
# cell of the layout or a gate of the change that is already placed.
proc eco_take {kind anchor} {
  if {[dict exists $::eco_gate_inst $anchor]} {
    set anchor_inst [dict get $::eco_gate_inst $anchor]
  } else {
    set anchor_inst [eco_find_inst $anchor]
  }
  lassign [eco_centre $anchor_inst] ax ay
  set best {}
  foreach spare $::eco_spares {
    lassign $spare spare_kind group inst x y
    if {$spare_kind ne $kind || [dict exists $::eco_used [$inst getName]]} continue
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$best eq "" || $distance < [lindex $best 0] - 1e-6} {
      set best [list $distance $group $inst]
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of kind $kind"
  }
  dict set ::eco_used [[lindex $best 2] getName] 1
  return $best
}

# One gate of the change: NAME KIND ANCHOR {PIN NET ...}. Inputs that the
# gate leaves unnamed stay on the group's tie net. A flop keeps its clock,
# scan enable, scan input and its output net, which is also the next scan
# input, and its output net gets the name given for QN as an alias.
proc eco_gate {name kind anchor pins} {
  lassign [eco_take $kind $anchor] distance group inst
  set tie [[ord::get_db_block] findNet [format spare_%02d_low $group]]
  $inst setDoNotTouch 0
  foreach {pin ref} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $kind has no pin $pin"
    }
    if {$kind eq "flop" && $pin eq "QN"} {
      set ::eco_alias($ref) [$iterm getNet]
      continue
    }
    if {[info exists ::eco_alias($ref)]} {
      set net $::eco_alias($ref)
    } else {
      set net [eco_net $ref]
    }
    # The tie net is dont_touch, and stays so for the inputs left on it
    set old [$iterm getNet]
    eco_touch $old
    if {$old ne "NULL"} {
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    $iterm connect $net
    eco_touch $net
  }
  eco_touch $tie
  dict set ::eco_gate_inst $name $inst
  lappend ::eco_gates [list $name $kind [$inst getName] $group $anchor $distance]
  puts [format "eco: %-16s %-5s %-16s group %2d, %5.1f um from %s" \
    $name $kind [$inst getName] $group $distance $anchor]
}

# Move an existing cell's input pin to another net
proc eco_move {name pin ref} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  if {[info exists ::eco_alias($ref)]} {
    set net $::eco_alias($ref)
  } else {
    set net [eco_net $ref]
  }
  set old [$iterm getNet]
  eco_touch $old
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
  lappend ::eco_moves [list $name $pin [$old getName] [$net getName]]
}

# Check that no cell was added, removed, moved or resized, and that every
# new net has one driver and a load
proc eco_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc eco_check {before} {
  set after [eco_places]
  if {[dict size $after] != [dict size $before]} {
    error "eco: cell count changed from [dict size $before] to [dict size $after]"
  }
  dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
      error "eco: $name was removed, moved or resized"
    }
  }
  foreach name $::eco_new_nets {
    set net [[ord::get_db_block] findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads == 0} {
      error "eco: net $name has $drivers drivers and $loads loads"
    }
  }
  puts "eco: [dict size $before] cells, none added, removed, moved or resized"
}

# Route the changed nets again, every other wire left in place
proc eco_route {bottom_layer top_layer drc_report} {
  global_route -start_incremental
  dict for {name net} $::eco_changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $::eco_changed_nets] nets to route again"
  global_route -end_incremental -keep_to_tracks
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -output_drc $drc_report -verbose 1
}

# Write the gates, their groups and the moved pins
proc eco_report {path} {
  set out [open $path w]
  puts $out "# Gates of the change: name, kind, spare cell, group, anchor, distance (um)"
  foreach gate $::eco_gates {
    lassign $gate name kind inst group anchor distance
    puts $out [format "gate %-16s %-5s %-16s %2d %s %.1f" $name $kind $inst $group $anchor $distance]
  }
  puts $out "# Moved pins: cell, pin, old net, new net"
  foreach move $::eco_moves {
    puts $out "move [join $move { }]"
  }
  puts $out "# Nets routed again"
  foreach name [lsort [dict keys $::eco_changed_nets]] {
    puts $out "net $name"
  }
  close $out
}
