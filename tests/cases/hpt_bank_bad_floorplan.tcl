# Bank settings with faults for the floorplan check

# Start from the flow's own settings
source flow/hpt_bank/settings.tcl

# Turn the page table so that its pins face the west edge
set macro_plan {
  fakeram_256x128   R0 west 0.0
  fakeram_256x64    R0 east 0.0
  fakeregfile_64x64 R0 east 74.4
}

# Route signals on M7, which belongs to the top
set signal_layers M2-M7
