#!/usr/bin/env tclsh
# Cells per unit of the top level

# Counts the standard cells under each instance of the top module of a
# hierarchical netlist, and sums them by the units of the size plan. Cells
# of the partitions (black boxes) are not counted. Usage:
# unit_cells.tcl NETLIST.v [TOP]

set netlist [lindex $argv 0]
set top [expr {$argc > 1 ? [lindex $argv 1] : "hpt_top"}]

# Read each module's instances line by line
set channel [open $netlist]
set module ""
set members [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^module\s+([^\s(]+)} $line -> name]} {
    set module $name
    dict set members $module {}
  } elseif {[regexp {^endmodule} $line]} {
    set module ""
  } elseif {$module ne "" && [regexp {^\s+(\\?[A-Za-z_][\w$]*)\s+(\\?\S+)\s*\(} $line -> master instance]} {
    if {$master in {module input output inout wire assign}} continue
    dict set members $module $instance $master
  }
}
close $channel
if {![dict exists $members $top]} {
  puts stderr "unit_cells: no module $top in $netlist"
  exit 2
}

# Count the leaf cells below a module
proc leaf_cells {name} {
  global members counted
  if {[info exists counted($name)]} { return $counted($name) }
  set total 0
  dict for {instance master} [dict get $members $name] {
    if {[dict exists $members $master]} {
      incr total [leaf_cells $master]
    } elseif {[regexp {_ASAP7_75t_} $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      incr total
    }
  }
  set counted($name) $total
}

# Map instances of the top to the planned units
set plan {
  ingest "Ingest lanes and crossbar select"                       {u_ingest}
  spine  "Spine registers, padding and running-sum adders"        {u_spine* u_relay*}
  merge  "Merge with its 32-entry list, push unit, inverse hash"  {u_merge u_push}
  engine "Curve engine, AXI4-Lite slave, registers, resets, events" {u_mrc u_axil u_command u_reset}
}
set boundary_title "Between the units (output inverters, event registers)"
set planned {ingest 1500 spine 4000 merge 7500 engine 4500 boundary 0}

set by_unit [dict create ingest 0 spine 0 merge 0 engine 0]
set by_instance {}
set glue 0
dict for {instance master} [dict get $members $top] {
  if {[dict exists $members $master]} {
    set count [leaf_cells $master]
    lappend by_instance [list $instance $master $count]
    set unit engine
    foreach {key title patterns} $plan {
      foreach pattern $patterns {
        if {[string match $pattern $instance]} { set unit $key }
      }
    }
    dict incr by_unit $unit $count
  } elseif {[regexp {_ASAP7_75t_} $master]} {
    incr glue
  }
}
# Cells in the top module itself are mostly the inverters behind the units'
# output flops, which have only QN, and the event registers
dict set by_unit boundary $glue

# Report instances, then units against the plan
puts [format "%-16s %-28s %7s" instance module cells]
foreach row [lsort -index 0 $by_instance] {
  puts [format "%-16s %-28s %7d" {*}$row]
}
puts [format "%-16s %-28s %7d" (top) "own cells" $glue]
puts ""
puts [format "%-58s %8s %8s" unit planned cells]
set total 0
foreach {key title patterns} $plan {
  puts [format "%-58s %8d %8d" $title [dict get $planned $key] [dict get $by_unit $key]]
  incr total [dict get $by_unit $key]
}
puts [format "%-58s %8d %8d" $boundary_title 0 $glue]
incr total $glue
puts [format "%-58s %8d %8d" total 17500 $total]
