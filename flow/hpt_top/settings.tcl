# Top settings by stage

# Floorplan
#
# The die follows from the bank outline in the bank's LEF and from the top's
# own cell area: eight banks in a row, a 6 um channel beside each, and a
# center column sized for its cells at the column utilization. The height is
# the bank height plus the spine band, and grows where that is needed for the
# 6:1 aspect of the strip. floorplan.tcl prints each figure.
set site asap7sc7p5t
set row_height 0.27
set channel_width 6.0
set band_min_height 14.04
set aspect_ratio 6.0
set column_utilization 0.52

# Units that stand in the spine band rather than in the center column
set band_units {u_spine* u_relay_west u_relay_east}

# The spine taps take the lower band beside their banks. The upper band is
# kept for the relays, and elsewhere for port buffers, repair buffers and the
# clock tree, which can stand in no region.
set band_free_height 5.4

# The register slave stands at the south end of the column, next to its
# pins, in a region that leaves a strip free along each side of the column
# for the buffers that repair adds. The push unit is left free to stand
# beside the merge: a region of its own put the 1,150-bit candidate and
# record buses across one line of the column, which global routing could
# not carry.
set south_units {u_axil}
set column_side_strip 2.16

# Relays stand this far from the die's center line, as the spine pipeline
# plans, in a window of this width. A 40 um window crowded the band's upper
# tracks at its ends.
set relay_offset 200.0
set relay_window 60.0

# Pins: top pins on M5 at these pitches, in tracks of 48 nm
set pin_layer M5
set pin_hor_layer M4
set access_pin_pitch 0.48
set south_pin_pitch 0.192

set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid: M1 and M2 rails, M7 straps that cross the banks' M6 pins, and
# the M8 and M9 straps that the parent feeds every 40 um along M9. The banks
# draw nearly all of the current through their M6 pins. M8 carries no
# signal, so its straps stand at half the M7 pitch, 1.6 um wide to keep the
# 1 um spacing that the layout rules ask between wide parallel wires: at
# 2 um and twice this pitch the drop from the feed points to the banks' M6
# pins read 2.20% on VDD against the top's 2%, and at this pitch 1.59%.
# VDD straps on M9 stand at x = 25 + 20k um and VSS straps at x = 15 + 20k um.
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m8_strap_width 1.6
set m8_strap_pitch 5.4
set m9_strap_width 2.0
set m9_strap_pitch 20.0
set m9_strap_offset 15.0

# Routing layers: signals up to M7, the clock from M4
set signal_layers M2-M7
set clock_layers M4-M7

# Scan flops of the top's own registers
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# Placement
set place_density 0.60
set repair_setup_margin 0

# Clock tree
#
# Clock wires are estimated as M5, not by the platform's 51 ohm/um average.
# The tree is built from low-threshold buffers, which keep the insertion
# delay along the 790 um band short.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 60

# clk_axil is delayed at its root by a chain of tree buffers until its mean
# arrival is within half a stage of the mean arrival of clk_core. Buffers of
# the same kind as the core tree keep the two clocks matched at every corner.
set axil_delay_buffer BUFx4_ASAP7_75t_L

# A bank whose registers see the edge this far ahead of the top's mean gets
# a buffer in front of its clock pin
set bank_clock_tolerance 12.0
set bank_delay_buffer BUFx8_ASAP7_75t_L

# Repair after the tree, at the slow corner for setup and at both for hold.
# The hold margin covers the few picoseconds by which extraction reads
# short paths worse than the placement estimate.
set tree_setup_margin 15
set tree_hold_margin 10

# Routing
#
# Global routing keeps a quarter of every layer's tracks for the detailed
# router, as the platform does. The band's tracks are counted in the
# specification, where the spine takes about half of M4 and M6.
set route_bottom_layer M2
set route_top_layer M7
set global_route_adjustment 0.25
set route_setup_margin 10
set route_hold_margin 8

# A detailed route that has not closed in this time is stopped, and its
# violations are read before anything else is tried
set route_time_limit 5400
set eco_setup_margin 5
set eco_hold_margin 5

# Fill of every flavour, since a gap beside a cell takes the filler of that
# cell's implant, the larger decaps first
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Pin strips and spare cells, both off here and set by the settings of
# release 1.2 (settings_spares.tcl)
set pin_strip_layers {}
set pin_strip_depth 1.0
set spare_band_groups 0
