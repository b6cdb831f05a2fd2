# Read-back of a level's views

# Inputs: VIEWS_TECH_LEF, VIEWS_DEF, VIEWS_LEF and VIEWS_LIBS (a list)

source [file join [file dirname [info script]] def_read.tcl]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

foreach name {VIEWS_TECH_LEF VIEWS_DEF VIEWS_LEF VIEWS_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: cannot run, $name is not set"
    exit 2
  }
}
foreach path [concat $::env(VIEWS_TECH_LEF) $::env(VIEWS_DEF) $::env(VIEWS_LEF) $::env(VIEWS_LIBS)] {
  need_file $path
}

# Read the routed DEF's pins, in microns from the die's lower left corner
set def [def_read $::env(VIEWS_DEF)]
set channel [open $::env(VIEWS_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^DESIGN (\S+) ;} $line -> design]} break
}
close $channel
lassign [dict get $def die] die_x0 die_y0 die_x1 die_y1
set def_pins {}
dict for {name pin} [dict get $def pins] {
  lassign $pin direction use shapes
  set boxes {}
  foreach {layer box} $shapes {
    lassign $box x0 y0 x1 y1
    lappend boxes [format "%s %.3f %.3f %.3f %.3f" $layer [expr {$x0 - $die_x0}] [expr {$y0 - $die_y0}] \
      [expr {$x1 - $die_x0}] [expr {$y1 - $die_y0}]]
  }
  dict set def_pins $name [list $direction [expr {$use eq "" ? "SIGNAL" : $use}] [lsort $boxes]]
}
puts "check: $design has [dict size $def_pins] pins in $::env(VIEWS_DEF)"

# Name the layers of a list of shapes, with the number of shapes on each
proc layer_counts {boxes} {
  set counts {}
  foreach box $boxes {
    dict incr counts [lindex $box 0]
  }
  join [lmap {layer count} $counts { string cat "$layer ($count)" }] " "
}

# Hold one view's pins to the DEF's: {name {direction use boxes}}, with
# boxes left empty where the view has no shapes
proc compare_pins {view pins with_shapes} {
  global def_pins
  set matched 0
  dict for {name pin} $def_pins {
    if {![dict exists $pins $name]} {
      fail "$view has no pin $name, which the DEF has"
      continue
    }
    lassign $pin direction use boxes
    lassign [dict get $pins $name] view_direction view_use view_boxes
    set same 1
    if {$view_direction ne $direction} {
      fail "$view pin $name is [string tolower $view_direction], the DEF's is [string tolower $direction]"
      set same 0
    }
    if {$view_use ne $use} {
      fail "$view pin $name has use $view_use, the DEF's has $use"
      set same 0
    }
    if {$with_shapes && $view_boxes ne $boxes} {
      set missing [lmap box $boxes { expr {$box in $view_boxes ? [continue] : $box} }]
      set extra [lmap box $view_boxes { expr {$box in $boxes ? [continue] : $box} }]
      fail "$view pin $name has shapes on [layer_counts $view_boxes], the DEF on [layer_counts $boxes];\
        [llength $missing] of the DEF's are not in the view (first: [lindex $missing 0]),\
        [llength $extra] of the view's are not in the DEF (first: [lindex $extra 0])"
      set same 0
    }
    incr matched $same
  }
  dict for {name pin} $pins {
    if {![dict exists $def_pins $name]} {
      fail "$view has a pin $name, which the DEF does not have"
    }
  }
  puts "check: $view: $matched of [dict size $def_pins] pins agree with the DEF"
}

# Read the technology and the physical view
if {[catch {read_lef $::env(VIEWS_TECH_LEF)} message]} {
  puts "FAIL: cannot run, the technology LEF does not read: $message"
  exit 2
}
set lef_name [file tail $::env(VIEWS_LEF)]
if {[catch {read_lef $::env(VIEWS_LEF)} message]} {
  fail "$lef_name does not read: $message"
  set master NULL
} else {
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "$lef_name has no macro $design"
  }
}

# Compare the LEF's size and pins
if {$master ne "NULL"} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($units)}]
  set height [expr {[$master getHeight] / double($units)}]
  if {abs($width - ($die_x1 - $die_x0)) > 0.0005 || abs($height - ($die_y1 - $die_y0)) > 0.0005} {
    fail [format "%s is %.3f x %.3f um, the DEF's die %.3f x %.3f um" $lef_name $width $height \
      [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
  }
  if {[$master getType] ne "BLOCK"} {
    fail "$lef_name gives $design the class [$master getType], not BLOCK"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        lappend boxes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
          [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
      }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
  }
  compare_pins $lef_name $lef_pins 1

  # Report the obstructed layers, and the signal pins that an obstruction
  # of their own layer covers, which the level above may not reach cleanly
  set obstructed {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      dict lappend obstructed [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts "check: $lef_name obstructs [join [dict keys $obstructed] { }]"
  set covered {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [expr {[$box getTechLayer] eq "NULL" ? "" : [[$box getTechLayer] getName]}]
        if {![dict exists $obstructed $layer]} continue
        foreach obstruction [dict get $obstructed $layer] {
          lassign $obstruction x0 y0 x1 y1
          if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
            dict set covered [$mterm getName] 1
            break
          }
        }
      }
    }
  }
  if {[dict size $covered]} {
    puts "check: note, $lef_name has [dict size $covered] signal pins under an obstruction of their own layer\
      (first: [lindex [dict keys $covered] 0])"
  }
}

# Read each timing view and compare its pins, bus bits one by one, and its
# supply pins
foreach path $::env(VIEWS_LIBS) {
  set lib_name [file tail $path]
  set before [lmap lib [get_libs -quiet *] { get_name $lib }]
  if {[catch {read_liberty $path} message]} {
    fail "$lib_name does not read: $message"
    continue
  }
  set added [lmap lib [get_libs -quiet *] { expr {[get_name $lib] in $before ? [continue] : [get_name $lib]} }]
  if {[llength $added] != 1} {
    fail "$lib_name gave [llength $added] new libraries, not one"
    continue
  }
  set library [lindex $added 0]
  if {[get_lib_cells -quiet $library/$design] eq ""} {
    fail "$lib_name has no cell $design"
    continue
  }
  set lib_pins {}
  foreach port [get_lib_pins $library/$design/*] {
    if {[$port is_bus] || [$port is_bundle] || [$port is_pwr_gnd]} continue
    dict set lib_pins [get_name $port] [list [string toupper [get_property $port direction]] SIGNAL {}]
  }

  # The reader keeps the supply pins apart, so take their names from the text
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach {match name body} [regexp -all -inline {pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{([^\}]*)\}} $text] {
    set use [expr {[regexp {pg_type\s*:\s*\S*ground} $body] ? "GROUND" : "POWER"}]
    dict set lib_pins $name [list INOUT $use {}]
  }
  compare_pins "$lib_name ($library)" $lib_pins 0
}

if {$failures} {
  puts "FAIL: $failures differences between the views of $design and its DEF"
  exit 1
}
puts "PASS: the LEF and [llength $::env(VIEWS_LIBS)] Liberty views of $design agree with its DEF"
