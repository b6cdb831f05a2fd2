# Stage files and constraints

# Write a stage as database and DEF, so that each make target restarts from
# the last stage that is still valid
proc save_stage {name} {
  set path [file join $::env(BUILD_DIR) $name]
  write_db $path.odb
  write_def $path.def
  puts "saved stage $name"
}

proc open_stage {name} {
  read_db [file join $::env(BUILD_DIR) $name.odb]
  puts "opened stage $name"
}

# Read the functional constraints with scan_en left free, so that the layout
# also times and repairs the shift paths through the scan muxes
proc read_flow_constraints {} {
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  source $::env(PLATFORM_DIR)/setRC.tcl
}
