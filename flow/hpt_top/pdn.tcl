# Top power grid

source flow/common/power.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails under the rows, M7 straps over the whole strip, and the M8 and M9
# straps that the parent feeds
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
  -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch \
  -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] -offset 4.0
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
  -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] -offset $m9_strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M7 M8}

# Space the cuts of the stacks from the rails up to M7 at 78 nm, since the
# generator's 66 nm leaves the V6 cuts closer than the layout rules allow
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078

# Space the M8 to M9 cuts wider than the via generator would, which the
# layout rules need on these layers
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Drop the M7 straps onto the banks' M6 supply pins. The cuts stand 78 nm
# apart, because the generator's 34 nm breaks the V6 spacing rule.
define_pdn_grid -name banks -macro -cells hpt_bank -voltage_domains CORE
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

pdngen

# Leave the M9 straps, where the parent feeds the grid, as the only supply pins
keep_supply_pins {VDD VSS} {M9}
