# Top clock balance report

# Reports, at the corner whose libraries and bank view the session reads,
# the insertion delay and skew of both clocks at the top's own registers, the
# offset of clk_axil from clk_core, and for each bank the arrival at its
# clock pin plus the bank's own insertion delay from its timing view. A
# register's arrival is taken midway between its early and late rise, as
# sign-off takes it for the port budgets.
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)

# Read the technology, the cells and the corner's libraries
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_lef $::env(BANK_LEF)
read_liberty $::env(BANK_LIB)
read_db [file join $::env(BUILD_DIR) $stage.odb]

# Time the tree as built, with the budgets taken from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Extract a routed stage, and estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

source flow/hpt_top/clock_balance.tcl

set report [open [file join $::env(BUILD_DIR) reports ${stage}.clock_$corner.rpt] w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
say "clock balance of $stage at $corner, $parasitics, bank view $::env(BANK_LIB)"
say ""

# Report both clocks at the top's registers
say [format "%-9s %9s %9s %9s %9s %9s" clock registers earliest mean latest spread]
foreach clock {clk_core clk_axil} {
  lassign [arrival_summary [clock_registers $clock]] count earliest mean latest
  set means($clock) $mean
  say [format "%-9s %9d %9.1f %9.1f %9.1f %9.1f" $clock $count $earliest $mean $latest [expr {$latest - $earliest}]]
}
set offset [expr {$means(clk_axil) - $means(clk_core)}]
say [format "offset of clk_axil from clk_core at the mean: %+.1f ps" $offset]
say ""

# Report each bank against the top's mean and its own spine registers
set late_table [view_table $::env(BANK_LIB) max_clock_tree_path]
set early_table [view_table $::env(BANK_LIB) min_clock_tree_path]
say [format "%-8s %8s %8s %10s %10s %12s %12s" bank pin slew insertion registers "vs mean" "vs spine"]
set worst_bank 0.0
for {set index 0} {$index < 8} {incr index} {
  set pin [get_pins u_bank$index/clk_core]
  set slew [get_property $pin slew_max_rise]
  set insertion [expr {([table_value $early_table $slew] + [table_value $late_table $slew]) / 2}]
  set pin_arrival [mid_arrival $pin]
  set inside [expr {$pin_arrival + $insertion}]
  set spine_pins [lsearch -all -inline -glob [lmap pin [clock_registers clk_core] { get_full_name $pin }] u_spine$index/*]
  lassign [arrival_summary [get_pins $spine_pins]] count earliest spine_mean latest
  set versus_mean [expr {$inside - $means(clk_core)}]
  set worst_bank [expr {max($worst_bank, abs($versus_mean))}]
  say [format "u_bank%d  %8.1f %8.1f %10.1f %10.1f %+12.1f %+12.1f" $index $pin_arrival $slew $insertion $inside \
    $versus_mean [expr {$inside - $spine_mean}]]
}
say ""

# Report the timer's own skew figures
with_output_to_variable skew_text { report_clock_skew -setup }
puts $report $skew_text
close $report

set summary [open [file join $::env(BUILD_DIR) reports ${stage}.clock_$corner.summary.rpt] w]
puts $summary [format "core_mean_ps %.1f" $means(clk_core)]
puts $summary [format "axil_mean_ps %.1f" $means(clk_axil)]
puts $summary [format "axil_offset_ps %.1f" $offset]
puts $summary [format "bank_offset_worst_ps %.1f" $worst_bank]
close $summary
