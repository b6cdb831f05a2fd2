# Flat timing of the top with its eight banks

# Partition budgets in ps against the mean clock arrival at each bank's
# registers: latest and earliest input arrival, output delay and least output
# delay. FLAT_BUDGETS can tighten them to see the check fail.
set budgets {450 30 450 0}
if {[info exists ::env(FLAT_BUDGETS)] && $::env(FLAT_BUDGETS) ne ""} {
  set budgets $::env(FLAT_BUDGETS)
}
lassign $budgets input_max input_min output_max output_min
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

foreach path [list $::env(FLAT_BANK_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $path]} {
    puts "FAIL: cannot run, input $path is missing"
    exit 2
  }
}

# Link the top with its banks at the corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hpt_top
set banks [lsort [lmap cell [get_cells -filter "ref_name == hpt_bank" *] { get_full_name $cell }]]
if {[llength $banks] != 8} {
  puts "FAIL: cannot run, the top holds [llength $banks] banks, not 8"
  exit 2
}

# Read the top's parasitics, then the bank's into each of its instances
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# Read the top's constraints. Behind a built tree the clocks are propagated,
# and the port budgets of the SDC then count from their mean arrival.
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
puts "flat: corner $corner, mode $mode, clocks $::env(FLAT_CLOCKS)"
puts "flat: bank parasitics $::env(FLAT_BANK_PARASITICS)"
puts "flat: top parasitics $::env(FLAT_TOP_PARASITICS)"

# Report the slack of the whole design
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts [format "FIGURE flat_setup_wns_ps %.1f" $setup_wns]
puts [format "FIGURE flat_setup_tns_ps %.1f" [total_negative_slack -max]]
puts [format "FIGURE flat_hold_wns_ps %.1f" $hold_wns]
puts [format "FIGURE flat_hold_tns_ps %.1f" [total_negative_slack -min]]
if {$setup_wns < 0} { fail [format "setup slack %.1f ps at %s %s" $setup_wns $corner $mode] }
if {$hold_wns < 0} { fail [format "hold slack %.1f ps at %s %s" $hold_wns $corner $mode] }

# List the worst paths through a bank's data ports, and keep them in full
set boundary [get_pins -filter "direction != internal" [lmap bank $banks { string cat $bank /* }]]
set boundary [lmap pin $boundary { expr {[string match */clk_core [get_full_name $pin]] ? [continue] : $pin} }]
foreach {side label} {max setup min hold} {
  report_checks -through $boundary -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -digits 1 > $::env(FLAT_REPORT).$label.rpt
  report_checks -through $boundary -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -format json > $::env(FLAT_REPORT).$label.json
  set channel [open $::env(FLAT_REPORT).$label.json]
  set text [read $channel]
  close $channel
  set starts [regexp -all -inline {"startpoint": "[^"]*"} $text]
  set ends [regexp -all -inline {"endpoint": "[^"]*"} $text]
  set slacks [regexp -all -inline {"slack": [-0-9.e+]+} $text]
  set paths [lmap start $starts end $ends slack $slacks {
    list [expr {[lindex [split $slack " "] end] * 1e12}] [string trim [lindex [split $start " "] end] {"}] \
      [string trim [lindex [split $end " "] end] {"}]
  }]
  puts "flat: worst $label paths across a bank boundary"
  foreach path [lrange [lsort -real -index 0 [lsort -unique $paths]] 0 4] {
    puts [format "  %8.1f ps  %s -> %s" {*}$path]
  }
}

# Take each bank's mean clock arrival at its registers, or the ideal edge
# before the tree
set latencies {}
if {$propagated} {
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![regexp {^([^/]+)/} [get_full_name $pin] -> bank] || $bank ni $banks} continue
    if {[string match {fake*} [get_property [get_property $pin instance] ref_name]]} continue
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    dict lappend latencies $bank $time
  }
}

# Find the port group of a bank port
proc port_group {port} {
  foreach {pattern group} {acc_* access cmd_* command rst_core_n reset rsp_* response list_* list
                           evt_lookup event scan_* scan} {
    if {[string match $pattern $port]} { return $group }
  }
  return other
}
proc untimed {value} {
  expr {$value eq "" || abs($value) > 1e20}
}

# Hold every port of every bank to the budgets. The latest arrival is taken at
# the cells beyond the port and the earliest at its driver, so the wire across
# the boundary counts against both.
set period [get_property [get_clocks clk_core] period]
set output_latest [expr {$period - $output_max}]
puts [format "flat: budgets in ps: inputs %.0f to %.0f after the edge, outputs by %.0f after it and at %.0f or later" \
  $input_min $input_max $output_latest $output_min]
puts [format "  %-8s %-9s %-3s %7s %9s %9s  %s" instance group dir mean latest earliest result]
set worst {}
foreach bank $banks {
  set mean 0.0
  if {$propagated} {
    set times [dict get $latencies $bank]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set groups {}
  foreach pin [get_pins -filter "direction != internal" $bank/*] {
    set port [string range [get_full_name $pin] [string length $bank/] end]
    if {$port eq "clk_core"} continue
    set direction [get_property $pin direction]
    set earliest [get_property $pin arrival_min]
    if {$direction eq "input"} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet $bank/$port] -filter "direction == input"]
    } else {
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input && is_hierarchical == 0"]
    }
    set latest [get_property $pin arrival_max]
    foreach load $loads {
      set time [get_property $load arrival_max]
      if {![untimed $time] && ($latest eq "" || [untimed $latest] || $time > $latest)} { set latest $time }
    }
    if {[untimed $latest] || [untimed $earliest]} continue
    set key [list [port_group $port] [expr {$direction eq "input" ? "in" : "out"}]]
    set late [expr {$latest - $mean}]
    set early [expr {$earliest - $mean}]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $late $port $early $port]
    }
    lassign [dict get $groups $key] worst_late late_port worst_early early_port
    if {$late > $worst_late} { lassign [list $late $port] worst_late late_port }
    if {$early < $worst_early} { lassign [list $early $port] worst_early early_port }
    dict set groups $key [list $worst_late $late_port $worst_early $early_port]
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key group direction
    lassign [dict get $groups $key] late late_port early early_port
    lassign [expr {$direction eq "in" ? [list $input_max $input_min] : [list $output_latest $output_min]}] late_limit early_limit
    set result pass
    if {$late > $late_limit} {
      fail [format "%s %s arrives %.1f ps after the edge, past %.0f" $bank $late_port $late $late_limit]
      set result fail
    }
    if {$early < $early_limit} {
      fail [format "%s %s arrives %.1f ps after the edge, before %.0f" $bank $early_port $early $early_limit]
      set result fail
    }
    puts [format "  %-8s %-9s %-3s %7.1f %9.1f %9.1f  %s" $bank $group $direction $mean $late $early $result]
    dict lappend worst $key [list $late $early]
  }
}

# Sum up each group over the instances
puts "flat: worst of the eight instances, latest and earliest in ps after the mean clock arrival"
dict for {key values} $worst {
  puts [format "  %-9s %-3s %9.1f %9.1f" {*}$key [tcl::mathfunc::max {*}[lmap value $values { lindex $value 0 }]] \
    [tcl::mathfunc::min {*}[lmap value $values { lindex $value 1 }]]]
}

if {$failures} {
  puts "flat: FAIL ($failures) at $corner $mode"
  exit 1
}
puts "flat: PASS at $corner $mode"
