#!/usr/bin/env tclsh
# Threshold-voltage share of the cells

# Count the standard cells of a netlist or a DEF by flavour, modules
# multiplied by their instances, and fail above the SLVT limit.
# Usage: vt_share.tcl FILE [LIMIT_PCT]

set file [lindex $argv 0]
set limit [expr {$argc > 1 ? [lindex $argv 1] : 25.0}]
if {![file readable $file]} {
  puts stderr "vt_share: cannot read $file"
  exit 2
}
set channel [open $file]
set text [read $channel]
close $channel

# Physical cells are no logic
set physical {^(TAPCELL|FILLER|DECAP)}
set flavour_of {R RVT L LVT SL SLVT}

proc add_count {dict_name key amount} {
  upvar $dict_name counts
  dict incr counts $key $amount
}

set cells {}
if {[string match *.def $file]} {
  # Read the components of a DEF
  set inside 0
  foreach line [split $text \n] {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      add_count cells $master 1
    }
  }
} else {
  # Read each module's cells and submodules line by line
  set modules {}
  array set cells_of {}
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^\s*module\s+([^\s(]+)} $line -> name]} {
      set cells_of($name) {}
    } elseif {[regexp {^\s*endmodule} $line]} {
      set name ""
    } elseif {$name ne "" && [regexp {^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\($} $line -> master]} {
      if {$master in {input output inout wire assign}} continue
      dict incr cells_of($name) $master
    }
  }
  foreach name [array names cells_of] { dict set modules $name $cells_of($name) }
  set instantiated {}
  dict for {name members} $modules {
    foreach master [dict keys $members] { dict set instantiated $master 1 }
  }
  set tops [lmap name [dict keys $modules] { expr {[dict exists $instantiated $name] ? [continue] : $name} }]
  if {[llength $tops] != 1} {
    puts stderr "vt_share: expected one top module, found: $tops"
    exit 2
  }
  proc flatten {modules name factor cells_name} {
    upvar $cells_name cells
    dict for {master count} [dict get $modules $name] {
      if {[dict exists $modules $master]} {
        flatten $modules $master [expr {$factor * $count}] cells
      } else {
        dict incr cells $master [expr {$factor * $count}]
      }
    }
  }
  flatten $modules [lindex $tops 0] 1 cells
}

# Sum by flavour
set total 0
set by_flavour {RVT 0 LVT 0 SLVT 0}
dict for {master count} $cells {
  if {[regexp $physical $master]} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} continue
  dict incr by_flavour [dict get $flavour_of $tag] $count
  incr total $count
}
if {$total == 0} {
  puts stderr "vt_share: no standard cells in $file"
  exit 2
}
puts [format "%-6s %8s %7s" flavour cells share]
dict for {flavour count} $by_flavour {
  puts [format "%-6s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %8d" total $total]
set slvt [expr {100.0 * [dict get $by_flavour SLVT] / $total}]
if {$slvt > $limit} {
  puts [format "FAIL: SLVT share %.1f%% is over the limit of %.0f%%" $slvt $limit]
  exit 1
}
puts [format "PASS: SLVT share %.1f%% is within the limit of %.0f%%" $slvt $limit]
