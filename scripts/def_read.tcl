# DEF and LEF readers for the project checks

# Rows of the kit's cell library are 0.27 um tall
set row_height 0.27

# Stop a check that cannot run: a missing or unreadable input fails it
proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL: cannot run, input [expr {$path eq {} ? {(none given)} : $path}] is missing"
    exit 2
  }
}

# Read a DEF into a dict of microns: die {x0 y0 x1 y1}, components
# {name {master x y orient}}, pins {name {direction use {layer box ...}}},
# rows {{x0 y0 x1 y1} ...} and supply_layers {net {layer ...}}. The routed
# signal nets are skipped, so a large routed DEF reads quickly.
proc def_read {path} {
  need_file $path
  puts "check: reading $path"
  set channel [open $path]
  set units 1000.0
  set def [dict create die {} components {} pins {} rows {} supply_layers {}]
  set section ""
  set statement ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set units [expr {double($units)}]
    } elseif {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {
      dict set def die [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / $units} }]
    } elseif {[regexp {^ROW \S+ \S+ (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)} $line -> x y orient columns lines step_x step_y]} {
      set width [expr {$step_x > 0 ? $columns * $step_x : 0}]
      dict lappend def rows [list [expr {$x / $units}] [expr {$y / $units}] \
        [expr {($x + $width) / $units}] [expr {$y / $units + $::row_height}]]
    } elseif {[regexp {^(COMPONENTS|PINS|SPECIALNETS) } $line -> section]} {
      set statement ""
    } elseif {[regexp {^END (COMPONENTS|PINS|SPECIALNETS)} $line]} {
      set section ""
    } elseif {[string match "NETS *" $line]} {
      break
    } elseif {$section ne ""} {
      append statement " " $line
      if {[string index $line end] ne ";"} continue
      def_statement def $section $statement $units
      set statement ""
    }
  }
  close $channel
  return $def
}

proc def_statement {def_name section statement units} {
  upvar $def_name def
  switch $section {
    COMPONENTS {
      if {[regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)} $statement -> name master x y orient]} {
        dict set def components $name [list $master [expr {$x / $units}] [expr {$y / $units}] $orient]
      }
    }
    PINS {
      regexp {^\s*-\s+(\S+)} $statement -> name
      set direction [expr {[regexp {DIRECTION (\S+)} $statement -> value] ? $value : ""}]
      set use [expr {[regexp {USE (\S+)} $statement -> value] ? $value : "SIGNAL"}]
      # Shapes count from the pin's placement, or from the origin without one
      set shapes {}
      lassign {0 0 N} px py porient
      regexp {\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)} $statement -> px py porient
      foreach {match layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) (?:MASK \d+ )?(?:SPACING \d+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)} $statement] {
        lassign [pin_box $porient $x0 $y0 $x1 $y1] x0 y0 x1 y1
        lappend shapes $layer [list [expr {($px + $x0) / $units}] [expr {($py + $y0) / $units}] \
          [expr {($px + $x1) / $units}] [expr {($py + $y1) / $units}]]
      }
      dict set def pins $name [list $direction $use $shapes]
    }
    SPECIALNETS {
      regexp {^\s*-\s+(\S+)} $statement -> net
      set layers {}
      foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $statement] {
        if {$layer ni $layers} { lappend layers $layer }
      }
      dict set def supply_layers $net $layers
    }
  }
}

# Turn a pin shape by its placement orientation
proc pin_box {orient x0 y0 x1 y1} {
  switch $orient {
    N - FN { set box [list $x0 $y0 $x1 $y1] }
    S - FS { set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] }
    E - FE { set box [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]] }
    W - FW { set box [list [expr {-$y1}] $x0 [expr {-$y0}] $x1] }
  }
  if {[string match F* $orient]} {
    lassign $box a b c d
    set box [list [expr {-$c}] $b [expr {-$a}] $d]
  }
  return $box
}

# Read the sizes of the cells and macros of LEF files: {master {width height}}
proc lef_sizes {paths} {
  set sizes {}
  foreach path $paths {
    need_file $path
    set channel [open $path]
    set master ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
      if {$master ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
        dict set sizes $master [list $width $height]
        set master ""
      }
    }
    close $channel
  }
  return $sizes
}

# Find the banks of the top, west to east, as {name x0 x1 y0 y1}, and the
# center column as the span of the rows between the fourth and fifth bank
proc center_column {top bank} {
  lassign [dict get $bank die] x0 y0 x1 y1
  set banks {}
  dict for {name component} [dict get $top components] {
    lassign $component master x y orient
    if {$master eq "hpt_bank"} {
      lappend banks [list $name $x [expr {$x + $x1 - $x0}] $y [expr {$y + $y1 - $y0}]]
    }
  }
  if {[llength $banks] != 8} {
    puts "FAIL: cannot run, the top holds [llength $banks] banks, not 8"
    exit 2
  }
  set banks [lsort -real -index 1 $banks]
  lassign [lindex $banks 3] west_name - west_edge bank_y0 bank_y1
  lassign [lindex $banks 4] east_name east_edge
  set column {}
  foreach row [dict get $top rows] {
    lassign $row rx0 ry0 rx1 ry1
    if {$rx0 >= $west_edge && $rx1 <= $east_edge && $ry0 < $bank_y1 && $ry1 > $bank_y0} {
      lappend column $rx0 $rx1
    }
  }
  if {![llength $column]} {
    puts "FAIL: cannot run, no rows of the center column lie between $west_name and $east_name"
    exit 2
  }
  set column [list [tcl::mathfunc::min {*}$column] [tcl::mathfunc::max {*}$column]]
  puts [format "check: banks %.3f x %.3f um, center column from %.3f to %.3f um" \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] {*}$column]
  return [dict create banks $banks column $column]
}

# DEF orientation names as the specification gives them
proc orient_name {orient} {
  dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90} $orient
}
