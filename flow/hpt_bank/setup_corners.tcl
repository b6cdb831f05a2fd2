# Bank flow setup at two corners

set platform_dir $::env(PLATFORM_DIR)

# Read the technology, cells of every flavour and the macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform_dir/lef/$macro.lef
}

# Read the slow corner for setup and the fast one for hold, so that every
# repair from the clock tree on sees both
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

set_dont_use $::env(DONT_USE_CELLS)

source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/hpt_bank/settings.tcl

# Settings of a later release over these
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}

# Report both corners of a stage
proc report_corner_timing {prefix} {
  report_placed_timing $prefix
  set summary [open $prefix.summary.rpt a]
  foreach corner {slow fast} {
    puts $summary "setup_wns_ps_$corner [format %.1f [worst_slack -corner $corner -max]]"
    puts $summary "hold_wns_ps_$corner [format %.1f [worst_slack -corner $corner -min]]"
  }
  close $summary
  puts [exec cat $prefix.summary.rpt]
}

# Time a routed stage on extracted wires at both corners
proc report_routed_timing {name} {
  set spef [file join $::env(BUILD_DIR) $name.spef]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  report_corner_timing [file join $::env(BUILD_DIR) reports $name]
}
