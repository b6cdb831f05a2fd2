# Top flow setup

# Read the slow corner alone up to placement, and the slow and the fast
# corner together from the clock tree on, each with its bank view
if {[info exists ::env(FAST_LIBS)]} {
  set platform_dir $::env(PLATFORM_DIR)
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $::env(MACRO_NAMES) {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_lef $::env(BANK_LEF)
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(BANK_LIB)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(BANK_FAST_LIB)] {
    read_liberty -corner fast $lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
} else {
  source flow/common/platform.tcl
  read_lef $::env(BANK_LEF)
  read_liberty $::env(BANK_LIB)
}

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/hpt_top/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/spares.tcl
source flow/hpt_top/settings.tcl

# Settings of a later release over these
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out and without which the grid's drop analysis stops
proc set_power_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
}

# Read the functional constraints for the layout with scan_en free, so that
# shift paths are repaired too. scan_en then gets the access budget, so that
# its buffer tree reaches every scan flop within a core cycle. Like every
# other port it counts from the mean clock arrival once the tree is built,
# or the whole tree's delay would read as a hold miss at each scan flop.
proc read_top_constraints {} {
  read_flow_constraints

  # Let repair size and buffer, but rebuild no logic: sign-off's
  # equivalence with the RTL left five registers of the merge undecided
  # behind the cones that repair had written anew
  set_opt_config -keep_logic 1

  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -max 400 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# Report setup and hold at both corners of a stage
proc report_corner_timing {prefix} {
  report_placed_timing $prefix
  set summary [open $prefix.summary.rpt a]
  foreach corner {slow fast} {
    puts $summary "setup_wns_ps_$corner [format %.1f [worst_slack -corner $corner -max]]"
    puts $summary "setup_tns_ps_$corner [format %.1f [total_negative_slack -corner $corner -max]]"
    puts $summary "hold_wns_ps_$corner [format %.1f [worst_slack -corner $corner -min]]"
  }
  close $summary
  puts [exec cat $prefix.summary.rpt]
}

# Time a routed stage on extracted wires, with the parasitics read for each
# corner, since one reading leaves the fast corner's hold a few ps off
proc report_routed_timing {name} {
  set spef [file join $::env(BUILD_DIR) $name.spef]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_corner_timing [file join $::env(BUILD_DIR) reports $name]
}

# Open a stage from the clock tree on, with the budgets from the trees and
# the clock wires estimated as they will be routed
proc open_tree_stage {name} {
  global clock_wire_layer
  open_stage $name
  set ::clock_tree_built 1
  read_top_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_wire_layer
}
