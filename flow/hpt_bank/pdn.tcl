# Bank power grid

source flow/common/power.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails under the rows, M5 straps across them and over the macros, and M6
# straps that are the supply pins the top drops onto. The M5 offset keeps
# every strap pair off the macros' edges, where it would get no via.
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.5
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# Join each macro's M4 supply pins to M5 straps that cross it at a close
# pitch, and those to the M6 straps. The drop analysis feeds a macro's whole
# current into one point of its pins, and the core's straps alone leave that
# point up to 4 um of thin M4 away from a via.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo "$macro_keepout $macro_keepout $macro_keepout $macro_keepout"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Leave the M6 straps as the only supply pins
keep_supply_pins {VDD VSS} {M6}
