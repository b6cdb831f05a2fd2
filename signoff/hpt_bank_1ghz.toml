# Bank partition sign-off configuration of the 1 GHz grade (release 1.4)
# The sources and bench are those of release 1.3, with ECO 1's and ECO 2's patches
include = "signoff/hpt_bank_1ghz.limits.toml"
design = "designs/hpt_bank_1ghz.json"

[files]
synth = "build/hpt_bank_1ghz/1_synth.v"
def = "build/hpt_bank_1ghz/6_final.def"
gds = "build/hpt_bank_1ghz/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpt_bank_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpt_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Partition port budgets, one set for all eight instances, from the plan
[[timing.port]]
name = "*"
input_ns = [0.03, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# SRAM powers for the IR analysis, the requirements' estimates. Sign-off
# adds each figure to the power that the SRAM's Liberty view gives, so the
# bank's IR run carries more SRAM current than the estimates (18.09 mW
# against 8 mW in the record of release 1.2), on the safe side.
[power]
mode = "func"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

# Setup margin of the grade: a later metal-only change on RVT spare cells
# must still fit on the paths that the grade closes
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# The layout is new, at the grade's period, on release 1.2's floorplan with
# its spare cells and a blocked pin strip, and keeps the interface of release 1.3
# that integration holds
[frozen]
start = "build/hpt_bank_eco2/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1 GHz grade lays the bank out again from release 1.2's floorplan, with release 1.3's pins, pin order and outline"
