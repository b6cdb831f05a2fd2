# Top clock trees

source flow/hpt_top/setup.tcl
source flow/hpt_top/clock_balance.tcl
open_stage 3_3_detail
read_top_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Build both trees. clk_core reaches the top's registers, its clock gates
# and the eight bank clock pins, and the tree builder reads each bank's
# insertion delay from its timing view, so a bank pin is clocked that much
# ahead of the registers around it.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Delay clk_axil at its root until it meets the mean of clk_core. Each new
# buffer goes in next to the port, so the chain is laid from the tree's root
# back toward the north pin.
set axil_net [$block findNet clk_axil]
lassign [[$block findBTerm clk_axil] getFirstPinLocation] found port_x port_y
lassign [[lindex [$axil_net getITerms] 0] getAvgXY] found root_x root_y
set axil_chain {}
set offset [expr {[register_mean clk_axil] - [register_mean clk_core]}]
set gain 0.0
puts [format "clock: clk_axil starts %.1f ps from the mean of clk_core" $offset]
while {$offset + $gain / 2 < 0 && [llength $axil_chain] < 40} {
  set step [expr {[llength $axil_chain] + 1}]
  set x [ord::dbu_to_microns [expr {$root_x + ($port_x - $root_x) * $step / 41}]]
  set y [ord::dbu_to_microns [expr {$root_y + ($port_y - $root_y) * $step / 41}]]
  lappend axil_chain [insert_buffer -buffer_cell $axil_delay_buffer -net clk_axil \
    -location [list $x $y] -buffer_name axil_delay -net_name axil_delay_net]
  estimate_parasitics -placement
  set previous $offset
  set offset [expr {[register_mean clk_axil] - [register_mean clk_core]}]
  set gain [expr {$offset - $previous}]
}
puts [format "clock: clk_axil delayed by %d buffers, %+.1f ps from the mean of clk_core" \
  [llength $axil_chain] $offset]

# Bring forward-standing banks back to the mean with a buffer in front of
# the clock pin
set core_mean [register_mean clk_core]
for {set index 0} {$index < 8} {incr index} {
  set pin [get_pins u_bank$index/clk_core]
  for {set added 0} {$added < 3} {incr added} {
    set inside [expr {[mid_arrival $pin] + [bank_insertion $pin $::env(BANK_LIB)]}]
    if {$inside - $core_mean > -$bank_clock_tolerance} break
    set buffer [insert_buffer -buffer_cell $bank_delay_buffer -load_pins [get_full_name $pin] \
      -buffer_name bank${index}_clock -net_name bank${index}_clock_net]
    estimate_parasitics -placement
  }
  set inside [expr {[mid_arrival $pin] + [bank_insertion $pin $::env(BANK_LIB)]}]
  puts [format "clock: u_bank%d registers %+.1f ps from the mean after %d buffers" $index \
    [expr {$inside - $core_mean}] $added]
}

# Keep the hand-placed clock cells through repair
set_dont_touch [get_cells -quiet {axil_delay* bank*_clock*}]

# Legalize the tree and report it
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_skew
save_stage 4_1_cts
