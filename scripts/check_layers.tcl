#!/usr/bin/env tclsh
# Routing layer check at both levels

# Usage: check_layers.tcl BANK_SETTINGS BANK_DEF TOP_SETTINGS TOP_DEF
source [file join [file dirname [info script]] def_read.tcl]
lassign $argv bank_settings bank_def top_settings top_def
set failures 0

proc level_of {layer} {
  expr {[regexp {^M(\d+)$} $layer -> number] ? $number : 0}
}
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

# Hold a level's settings and pins to its highest signal layer, and its
# supply pins and straps to their layers
proc check_level {level settings def top_signal supply_pin_layers strap_layers} {
  need_file $settings
  source $settings
  foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
    set highest [lindex [split $layers -] end]
    if {[level_of $highest] > [level_of $top_signal]} {
      fail "$level settings route $kind nets up to $highest, above $top_signal"
    } else {
      puts "pass: $level settings route $kind nets on $layers"
    }
  }
  set pin_layers {}
  dict for {name pin} [dict get $def pins] {
    lassign $pin direction use shapes
    set layers [lsort -unique [dict keys $shapes]]
    foreach layer $layers { dict set pin_layers $use $layer 1 }
    if {$use in {POWER GROUND}} {
      set stray [lmap layer $layers { expr {$layer in $supply_pin_layers ? [continue] : $layer} }]
      if {[llength $stray]} { fail "$level supply pin $name has shapes on $stray, beside $supply_pin_layers" }
    } elseif {[level_of [lindex [lsort -command {apply {{a b} { expr {[level_of $a] - [level_of $b]} }}} $layers] end]] > [level_of $top_signal]} {
      fail "$level signal pin $name is on $layers, above $top_signal"
    }
  }
  dict for {use layers} $pin_layers { puts "check: $level [string tolower $use] pins on [lsort [dict keys $layers]]" }
  foreach net {VDD VSS} {
    set layers [expr {[dict exists $def supply_layers $net] ? [dict get $def supply_layers $net] : {}}]
    set highest M[tcl::mathfunc::max 0 {*}[lmap layer $layers { level_of $layer }]]
    foreach layer $strap_layers {
      if {$layer ni $layers} { fail "$level $net has no wires on $layer" }
    }
    if {[level_of $highest] > [level_of [lindex $strap_layers end]]} {
      fail "$level $net has wires on $highest, above [lindex $strap_layers end]"
    }
    puts "check: $level $net wires on [lsort -command {apply {{a b} { expr {[level_of $a] - [level_of $b]} }}} $layers]"
  }
}

# Bank: signals on M1 to M6, supply pins on its M6 straps
check_level bank $bank_settings [def_read $bank_def] M6 {M6} {M6}

# Top: signals up to M7, power straps on M8 and M9, and its supply pins on
# the M9 straps, where the parent's grid feeds it
check_level top $top_settings [def_read $top_def] M7 {M9} {M8 M9}

puts "check: routed signal wires are held to these layers by sign-off's routing check"
if {$failures} {
  puts "FAIL: $failures layer rules are broken"
  exit 1
}
puts "PASS: signals, supply pins and straps are on their layers at both levels"
