# Platform views

set platform_dir $::env(PLATFORM_DIR)

# Read the technology, cells of every flavour and the macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform_dir/lef/$macro.lef
}

# Read the slow corner
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# Keep the cells without a scan twin and the weak ones out of repair
set_dont_use $::env(DONT_USE_CELLS)
