# Bank flow setup

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/spares.tcl
source flow/hpt_bank/settings.tcl

# Settings of a later release over these
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}
