# Mean clock arrival at a partition's registers

# Inputs: ARRIVAL_DB, ARRIVAL_SPEF, ARRIVAL_SDC, ARRIVAL_CLOCK, ARRIVAL_OUT,
# ARRIVAL_CORNERS and ARRIVAL_LIBS_<corner> for each of them

set platform_dir $::env(PLATFORM_DIR)
set corners $::env(ARRIVAL_CORNERS)
set clock $::env(ARRIVAL_CLOCK)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform_dir/lef/$macro.lef
}

# Read every corner, since the reference pin must be near the mean at each
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(ARRIVAL_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ARRIVAL_DB)

# Time the tree as built, on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(ARRIVAL_SPEF)
}

# Write the reference pin and each corner's mean arrival in ps
set reference [dict get [at_mean_arrival $clock] -reference_pin]
set channel [open $::env(ARRIVAL_OUT) w]
puts $channel "reference_pin [get_full_name $reference]"
foreach corner $corners {
  puts $channel [format "mean_arrival_ps %s %.1f" $corner [mean_clock_arrival $clock $corner]]
}
close $channel
puts "arrival: [string map {\n {, }} [string trim [exec cat $::env(ARRIVAL_OUT)]]]"
