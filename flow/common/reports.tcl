# Timing reports of a stage

proc report_placed_timing {prefix} {
  file mkdir [file dirname $prefix]
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set summary [open $prefix.summary.rpt w]
  puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
  puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
  puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
  puts $summary "cell_area_um2 [format %.1f $cell_area]"
  close $summary
  puts [exec cat $prefix.summary.rpt]
}
