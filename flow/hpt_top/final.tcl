# Top final database

source flow/hpt_top/setup.tcl
open_tree_stage 5_4_fill

# Write the database, DEF and netlist under temporary names and rename
# them, so that sign-off never reads a half-written file
set final [file join $::env(BUILD_DIR) 6_final]
write_db $final.tmp.odb
write_def $final.tmp.def
write_verilog $final.tmp.v
foreach kind {def v odb} {
  file rename -force $final.tmp.$kind $final.$kind
}
puts "saved stage 6_final"

# Time the final layout on extracted wires, and write its constraints
report_routed_timing 6_final
write_sdc $final.sdc
report_design_area
report_clock_skew
