# Timing of a routed level at a new period

set level $::env(GRADE_LEVEL)
set corner $::env(GRADE_CORNER)
set report $::env(GRADE_REPORT)
set margin 10.0
if {[info exists ::env(GRADE_MARGIN)] && $::env(GRADE_MARGIN) ne ""} {
  set margin $::env(GRADE_MARGIN)
}
set bank_view ""
if {[info exists ::env(GRADE_BANK_VIEW)]} {
  set bank_view $::env(GRADE_BANK_VIEW)
}
set label [expr {$level eq "top" && $bank_view ne "" ? "top_view" : $level}]
set in_openroad [expr {[info commands read_lef] ne ""}]

proc say {args} {
  global label corner
  puts "grade: $label $corner [join $args]"
}

# Check the inputs
set inputs [list $::env(GRADE_SDC)]
if {$level eq "bank"} {
  lappend inputs $::env(GRADE_BANK_NETLIST) $::env(GRADE_BANK_SPEF)
} elseif {$level eq "top"} {
  lappend inputs $::env(GRADE_TOP_NETLIST) $::env(GRADE_TOP_SPEF)
  if {$bank_view eq ""} {
    lappend inputs $::env(GRADE_BANK_NETLIST) $::env(GRADE_BANK_SPEF)
  } else {
    lappend inputs $bank_view
    if {$in_openroad} { lappend inputs $::env(GRADE_BANK_LEF) }
  }
} else {
  puts "FAIL: cannot run, GRADE_LEVEL is $level, not bank or top"
  exit 2
}
foreach path [concat $inputs $::env(GRADE_LIBS)] {
  if {![file readable $path]} {
    puts "FAIL: cannot run, input $path is missing"
    exit 2
  }
}

# Read the cell abstracts, which the database needs before a netlist
if {$in_openroad} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
  }
  if {$bank_view ne ""} {
    read_lef $::env(GRADE_BANK_LEF)
  }
}

# Read the libraries of the corner
catch {suppress_message STA 1212}
catch {suppress_msg 1212}
foreach lib $::env(GRADE_LIBS) {
  read_liberty $lib
}
if {$bank_view ne ""} {
  read_liberty $bank_view
}

# Link the level. The database keeps the bank instances only when it is
# linked with its hierarchy, and read_spef -path needs them.
say "start, $level with [expr {$bank_view ne "" ? "the bank's timing view" : "its netlists flat"}]"
if {$level eq "bank"} {
  read_verilog $::env(GRADE_BANK_NETLIST)
  link_design hpt_bank
  set banks {}
} else {
  if {$bank_view eq ""} {
    read_verilog $::env(GRADE_BANK_NETLIST)
  }
  read_verilog $::env(GRADE_TOP_NETLIST)
  if {$in_openroad && $bank_view eq ""} {
    link_design -hier hpt_top
  } else {
    link_design hpt_top
  }
  set banks [lsort [lmap cell [get_cells -filter "ref_name =~ hpt_bank*" *] { get_full_name $cell }]]
  if {[llength $banks] != 8} {
    puts "FAIL: cannot run, the top holds [llength $banks] banks, not 8"
    exit 2
  }
}

# Read the parasitics, the bank's once into each instance
if {$level eq "bank"} {
  read_spef $::env(GRADE_BANK_SPEF)
} else {
  read_spef $::env(GRADE_TOP_SPEF)
  if {$bank_view eq ""} {
    foreach bank $banks {
      read_spef -path $bank $::env(GRADE_BANK_SPEF)
    }
  }
}
with_output_to_variable annotation { report_parasitic_annotation }
set partial 0
foreach {- count kind} [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $annotation] {
  say [string map {" " _} $kind]_drivers $count
  if {$kind ne "unannotated"} { set partial $count }
}

# Stop where the nets at the bank pins lost their parasitics. A hierarchical
# link in the database leaves the bank's output buffers unannotated and the
# nets into the bank only partly annotated, which hides 36 ps on the response
# paths into the spine. The timer alone links the same netlists correctly.
if {$partial > 0} {
  puts "FAIL: cannot run, $partial drivers are only partly annotated, so the nets at the bank pins lack parasitics"
  exit 2
}

# Constrain the level behind its built tree
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  say period_ps [get_name $clock] [format %.0f [get_property $clock period]]
}

# Name the unit of a pin: the first instance below the level, the level's
# own registers, or the ports. Bank and spine instances are merged.
set own_module [expr {$level eq "bank" ? "hpt_bank" : "hpt_top"}]
proc plain {name} {
  string map {\\ {}} $name
}
proc unit_of {name} {
  global own_module
  set parts [split [plain $name] /]
  if {[llength $parts] == 1} { return ports }
  set path [lrange $parts 0 end-2]
  if {![llength $path]} { return $own_module }
  set first [lindex $path 0]
  if {[regsub {^u_bank[0-9]+$} $first {u_bank*} first]} {
    return [expr {[llength $path] > 1 ? "$first/[lindex $path 1]" : "$first/hpt_bank"}]
  }
  regsub {^u_spine[0-9]+$} $first {u_spine*} first
  return $first
}
proc instance_of {name} {
  set parts [split [plain $name] /]
  expr {[llength $parts] > 2 ? [lindex $parts 0] : ""}
}

# Report the slack of the whole level
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
say setup_wns_ps [format %.1f $setup_wns]
say setup_tns_ps [format %.1f [total_negative_slack -max]]
say hold_wns_ps [format %.1f $hold_wns]
say hold_tns_ps [format %.1f [total_negative_slack -min]]

# Collect every endpoint under the margin, with its worst path
proc endpoints {side limit} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {[dict exists $found $endpoint] && [lindex [dict get $found $endpoint] 0] <= $slack} continue
    dict set found $endpoint [list $slack [get_full_name [get_property $end startpoint]]]
  }
  return $found
}
set setup_ends [endpoints max $margin]
set hold_ends [endpoints min 0]
set failing [llength [lmap {end value} $setup_ends { expr {[lindex $value 0] < 0 ? 1 : [continue]} }]]
say setup_margin_ps $margin
say setup_failing_endpoints $failing
say setup_under_margin_endpoints [dict size $setup_ends]
say hold_failing_endpoints [dict size $hold_ends]

# Keep the endpoints under the margin for the record
set channel [open $report.endpoints.tsv w]
puts $channel "slack_ps\tstart_unit\tend_unit\tstartpoint\tendpoint"
dict for {end value} $setup_ends {
  lassign $value slack start
  puts $channel [format "%.2f\t%s\t%s\t%s\t%s" $slack [unit_of $start] [unit_of $end] [plain $start] [plain $end]]
}
close $channel

# Group them by unit, by family and, at the top, by instance
proc tally {groups key slack} {
  set count 0
  set failing 0
  set worst $slack
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count failing worst
  }
  dict set groups $key [list [incr count] [expr {$failing + ($slack < 0)}] [expr {min($worst, $slack)}]]
  return $groups
}
set by_unit {}
set by_family {}
set by_instance {}
dict for {end value} $setup_ends {
  lassign $value slack start
  set by_unit [tally $by_unit [unit_of $end] $slack]
  set by_family [tally $by_family "[unit_of $start] -> [unit_of $end]" $slack]
  if {[instance_of $end] ne ""} {
    set by_instance [tally $by_instance [instance_of $end] $slack]
  }
}
foreach {title groups} [list unit $by_unit family $by_family instance $by_instance] {
  if {$title eq "instance" && $level eq "bank"} continue
  set rows [lsort -real -index 3 [lmap {key value} $groups { list $key {*}$value }]]
  foreach row $rows {
    lassign $row key count failing worst
    say setup_$title [string map {" " ""} $key] under_margin $count failing $failing worst_ps [format %.1f $worst]
  }
}

# Find the start and end pins of the named families
set starts {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set starts [plain [get_full_name $pin]] $pin
}
foreach port [all_inputs] {
  dict set starts [get_full_name $port] $port
}
set ends {}
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set ends [plain [get_full_name $pin]] $pin
}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    dict set ends [plain [get_full_name $pin]] $pin
    if {[get_property $pin is_register_clock]} {
      dict set starts [plain [get_full_name $pin]] $pin
    }
  }
}
foreach port [all_outputs] {
  dict set ends [get_full_name $port] $port
}
proc matching {pins patterns} {
  set found {}
  dict for {name pin} $pins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

# Families of the bank, also inside each bank instance of the top
set prefix [expr {$level eq "bank" ? "" : "u_bank*/"}]
set counters [lmap unit {u_accesses u_writes u_cold u_range} { string cat $prefix $unit /* }]
set families {}
if {$bank_view eq ""} {
  lappend families \
    hotlist_insert [list ${prefix}u_hotlist/*] [list ${prefix}u_hotlist/*] \
    drops_increment [list *] [list ${prefix}u_drops/*] \
    counter_increment [list *] $counters \
    pagetable_read [list ${prefix}u_lookup/u_table/u_macro/*] [list *] \
    hit_check [list ${prefix}u_lookup/*] [list ${prefix}u_lookup/*] \
    tree_update [list ${prefix}u_lookup/*] [list ${prefix}u_tree/*] \
    tree_to_lookup [list ${prefix}u_tree/*] [list ${prefix}u_lookup/*]
}
if {$level eq "top"} {
  lappend families \
    spine_to_bank [list u_spine* u_relay_* u_ingest/*] [list u_bank*] \
    bank_to_spine [list u_bank*] [list u_spine*] \
    spine_stages [list u_spine* u_relay_* u_ingest/*] [list u_spine* u_relay_*] \
    running_sum [list *] [list u_spine*/sum* u_mrc/total*] \
    list_to_merge [list u_spine*] [list u_merge/*] \
    axil_inputs [list axil_*] [list *] \
    axil_outputs [list *] [list axil_*]
}

# Print the worst path of each family that exists, and keep it in full
set channel [open $report.families.rpt w]
close $channel
foreach {family from_patterns to_patterns} $families {
  set bounds {}
  foreach {option pins patterns} [list -from $starts $from_patterns -to $ends $to_patterns] {
    if {$patterns eq "*"} continue
    set found [matching $pins $patterns]
    if {![llength $found]} {
      set bounds none
      break
    }
    lappend bounds $option $found
  }
  if {$bounds eq "none"} {
    say family $family none
    continue
  }
  set worst ""
  foreach end [find_timing_paths -path_delay max {*}$bounds -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $end startpoint] [get_property $end endpoint]]
    }
  }
  if {$worst eq ""} {
    say family $family none
    continue
  }
  lassign $worst slack start end
  say family $family [format %.1f $slack] [plain [get_full_name $start]] -> [plain [get_full_name $end]]
  set channel [open $report.families.rpt a]
  puts $channel "==== $family"
  close $channel
  report_checks -path_delay max -from $start -to $end -fields {slew cap input_pins fanout} -digits 1 >> $report.families.rpt
}

# Keep the worst paths of the level in full
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report.hold.rpt
say done
