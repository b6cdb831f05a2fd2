# Synthesis of one level

# Read settings from the make include
set top       $::env(DESIGN)
set out_dir   $::env(SYNTH_DIR)
set netlist   $::env(SYNTH_NETLIST)
set sdc_file  $::env(SYNTH_SDC)
set_thread_count $::env(THREADS)

# Load the slow corner: the first flavour gives the flops, the macros come last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep registers as written, with their polarity, so that the layout and the
# equivalence check pair them by name with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep every unit as a module of its own for the cell counts
set_keep_hierarchy -all -across

# Leave hardened partitions as black boxes
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}

# Read the RTL, with the lower levels that are built apart as black boxes
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
  }
}
read_rtl -top $top {*}$boxes {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $sdc_file

# Hold the instantiated clock gates, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages
write_netlist $netlist

# Report area, cells by unit and the worst paths
report_cell_usage > $out_dir/cells_by_unit.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -format full > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
