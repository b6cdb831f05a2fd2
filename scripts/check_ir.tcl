#!/usr/bin/env tclsh
# IR-drop share check across the levels

# Usage: check_ir.tcl BANK_REPORT TOP_REPORT
# Each report is the report.json of a level's sign-off run.
source [file join [file dirname [info script]] def_read.tcl]
package require json
lassign $argv bank_report top_report

# Shares of the 3% limit: 1% inside the bank from its M6 pins, 2% at the top
# from its M9 feed points
set shares [list bank $bank_report 1.0 top $top_report 2.0]
set limit 3.0

set failures 0
set total 0.0
foreach {level path share} $shares {
  need_file $path
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  set name [dict get $report name]

  # Read the drop only from a run whose ir check ran
  if {![dict exists $report checks ir] || ![dict exists $report figures ir_drop_pct]} {
    puts "FAIL: cannot run, $path ($name, verdict [dict get $report verdict]) holds no static drop: its ir check did not run"
    exit 2
  }
  # Judge only a report of the level's current layout
  set inputs [expr {[dict exists $report inputs] ? [dict get $report inputs] : {}}]
  dict for {input hash} $inputs {
    if {![string match *.def $input]} continue
    if {![file readable $input] || [lindex [exec sha256sum $input] 0] ne $hash} {
      puts "FAIL: cannot run, $path is of an older $input than the one that stands now"
      exit 2
    }
  }

  set drop [dict get $report figures ir_drop_pct]
  set status [dict get $report checks ir status]
  set total [expr {$total + $drop}]
  puts [format "check: %s (%s) static drop %.3f%% against its share of %.1f%%, sign-off's ir check %s" $level $name $drop $share $status]
  if {$drop > $share} {
    puts [format "FAIL: the %s drops %.3f%%, over its share of %.1f%%" $level $drop $share]
    incr failures
  }
}

puts [format "FIGURE ir_drop_total_pct %.3f" $total]
if {$total > $limit} {
  puts [format "FAIL: the levels drop %.3f%% together, over the limit of %.1f%%" $total $limit]
  incr failures
}
if {$failures} { exit 1 }
puts [format "PASS: the levels drop %.3f%% together, within %.1f%% and each within its share" $total $limit]
