# Top flow setup

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/hpt_top/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/hpt_top/settings.tcl

# Read the bank's abstract at the slow corner
read_lef $::env(BANK_LEF)
read_liberty $::env(BANK_LIB)

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out and without which the grid's drop analysis stops
proc set_power_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
}

# Read the functional constraints for the layout with scan_en free, so that
# shift paths are repaired too. scan_en then gets the access budget, so that
# its buffer tree reaches every scan flop within a core cycle.
proc read_top_constraints {} {
  read_flow_constraints
  set_input_delay -clock clk_core -max 400 [get_ports scan_en]
  set_input_delay -clock clk_core -min 0 [get_ports scan_en]
}
