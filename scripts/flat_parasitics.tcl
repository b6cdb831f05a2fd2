# Netlist and parasitics of one level for flat timing

# Read the level's database at the corner's libraries, so that the wire
# values of the platform come in the libraries' units
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
file mkdir $::env(FLAT_OUT)

# Extract a routed database, and estimate from the placement otherwise
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file join $::env(FLAT_OUT) parasitics.spef]
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  set kind "extracted from the routing"
} else {
  estimate_parasitics -placement -spef_file $spef
  set kind "estimated from the placement"
}
write_verilog [file join $::env(FLAT_OUT) final.v]

# Note where the parasitics came from, for the timing report
set note [open [file join $::env(FLAT_OUT) parasitics.txt] w]
puts $note "$kind of $::env(FLAT_DB)"
close $note
puts "flat: [file tail $::env(FLAT_DB)] parasitics $kind"
