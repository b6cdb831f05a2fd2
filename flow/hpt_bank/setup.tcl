# Bank flow setup

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/hpt_bank/settings.tcl
