#!/usr/bin/env tclsh
# Port declaration of the bank partition

# The top is synthesized with hpt_bank as a black box, so synthesis needs the
# partition's ports alone. This file is used only while the bank's own RTL has
# no hpt_bank module yet. Usage: bank_box.tcl OUTPUT.sv

set output [lindex $argv 0]

# Partition ports: direction, width, name
set ports {
  input  1  clk_core
  input  1  rst_core_n
  input  2  acc_valid
  input  2  acc_write
  input  25 acc_key0
  input  25 acc_key1
  input  2  acc_epoch
  input  1  cmd_valid
  input  2  cmd_op
  input  7  cmd_addr
  input  16 cmd_data
  output 1  rsp_valid
  output 40 rsp_data
  output 1  list_valid
  output 25 list_key
  output 8  list_score
  output 1  list_last
  output 1  evt_lookup
  input  1  scan_en
  input  4  scan_in
  output 4  scan_out
}

# Write the module with ports only
set lines [list "// Ports of the bank partition, written by flow/hpt_top/bank_box.tcl" \
  "module hpt_bank #(parameter int HOT_DEPTH = 16) ("]
set declarations {}
foreach {direction width name} $ports {
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations [format "  %-6s logic %s%s" $direction $range $name]
}
lappend lines [join $declarations ",\n"] ");" "endmodule"
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "bank_box: wrote [expr {[llength $ports] / 3}] ports to $output"
