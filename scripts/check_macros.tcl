#!/usr/bin/env tclsh
# Macro orientation check at both levels

# Usage: check_macros.tcl BANK_DEF TOP_DEF
source [file join [file dirname [info script]] def_read.tcl]
lassign $argv bank_def top_def
set platform $env(PLATFORM_DIR)
set failures 0

# Bank: the page table at the west in MY, the slot map and the register file
# at the east in R0, so that every macro's pins face the logic between them
set bank_targets {
  fakeram_256x128   {MY west}
  fakeram_256x64    {R0 east}
  fakeregfile_64x64 {R0 east}
}
set sizes [lef_sizes [lmap master [dict keys $bank_targets] { file join $platform lef $master.lef }]]
set bank [def_read $bank_def]
lassign [dict get $bank die] die_x0 die_y0 die_x1 die_y1
dict for {master target} $bank_targets {
  lassign $target orientation edge
  set found 0
  dict for {name component} [dict get $bank components] {
    lassign $component placed_master x y orient
    if {$placed_master ne $master} continue
    incr found
    set width [lindex [dict get $sizes $master] 0]
    set at [expr {abs($x - $die_x0) < 0.001 ? "west" : abs($x + $width - $die_x1) < 0.001 ? "east" : "inside"}]
    set text "bank $name ($master) is [orient_name $orient] at the $at edge"
    if {[orient_name $orient] ne $orientation || $at ne $edge} {
      puts "FAIL: $text, not $orientation at the $edge edge"
      incr failures
    } else {
      puts "pass: $text"
    }
  }
  if {$found != 1} {
    puts "FAIL: the bank holds $found macros $master, not one"
    incr failures
  }
}

# Top: banks 0 to 3 in R0 west of the column, 4 to 7 in MY east of it
set top [def_read $top_def]
for {set index 0} {$index < 8} {incr index} {
  set target [expr {$index < 4 ? "R0" : "MY"}]
  if {![dict exists $top components u_bank$index]} {
    puts "FAIL: the top has no u_bank$index"
    incr failures
    continue
  }
  set orientation [orient_name [lindex [dict get $top components u_bank$index] 3]]
  if {$orientation ne $target} {
    puts "FAIL: top u_bank$index is $orientation, not $target"
    incr failures
  } else {
    puts "pass: top u_bank$index is $orientation"
  }
}

if {$failures} {
  puts "FAIL: $failures macros are placed or turned against the plan"
  exit 1
}
puts "PASS: every macro stands as planned at both levels"
