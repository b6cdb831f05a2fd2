# Top metal-only ECO on a released routed database

source flow/hpt_top/setup.tcl
source flow/common/metal_eco.tcl
read_db $::env(ECO_START_DB)
puts "opened $::env(ECO_START_DB)"
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

set report_dir [file join $::env(BUILD_DIR) reports]
file mkdir $report_dir

# Time the start database on its own extracted wires
report_routed_timing 5_3_eco_before

# Apply the change to the spare cells
set before [eco_places]
eco_read_spares
source $::env(ECO_GATES)
eco_check $before
global_connect
eco_report $report_dir/5_3_eco_gates.rpt

# Route the changed nets, every other wire kept
eco_route $route_bottom_layer $route_top_layer $report_dir/5_3_eco_drc.rpt
check_antennas -report_file $report_dir/5_3_eco_antenna.rpt
eco_check $before

# Save before extraction, which drops the router's patches
save_stage 5_3_eco
report_routed_timing 5_3_eco
