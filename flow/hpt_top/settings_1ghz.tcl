# Top settings of the 1 GHz grade

# Floorplan, pin strips and spare groups of release 1.2
source flow/hpt_top/settings_spares.tcl
