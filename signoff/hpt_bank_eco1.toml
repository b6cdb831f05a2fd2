# Bank partition sign-off configuration after ECO 1
include = "signoff/hpt_bank_eco1.limits.toml"
design = "designs/hpt_bank_eco1.json"

# The netlist that the ECO brings in: the patched RTL as the released
# synthesis script maps it
[files]
synth = "build/hpt_bank_eco1/1_synth.v"
def = "build/hpt_bank_eco1/6_final.def"
gds = "build/hpt_bank_eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpt_bank.func.sdc"]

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

# Targets of the ECO itself: no start cell moves, and the new cells and the
# nets routed again stay within 1% and 2% of the bank's 24,000 cells and
# 27,000 nets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "nets_rerouted"
max = 540

# The layout of release 1.0 is the start. Only the logic of the DROPS
# counter changes, so pins, outline, placement and clock tree stay.
[frozen]
start = "build/hpt_bank/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The cells of the DROPS counter's old sum and carry logic, which the ECO
# stage removes because they drive nothing once the counter's registers
# take the patched logic (build/hpt_bank_eco1/eco/patch.rpt lists them)
except = [
  "u_drops._142_", "u_drops._143_", "u_drops._146_", "u_drops._149_", "u_drops._150_", "u_drops._152_",
  "u_drops._153_", "u_drops._156_", "u_drops._157_", "u_drops._158_", "u_drops._160_", "u_drops._161_",
  "u_drops._162_", "u_drops._164_", "u_drops._165_", "u_drops._166_", "u_drops._172_", "u_drops._173_",
  "u_drops._175_", "u_drops._176_", "u_drops._180_", "u_drops._181_", "u_drops._183_", "u_drops._184_",
  "u_drops._185_", "u_drops._186_", "u_drops._189_", "u_drops._191_", "u_drops._192_", "u_drops._193_",
  "u_drops._194_", "u_drops._196_", "u_drops._198_", "u_drops._199_", "u_drops._201_", "u_drops._202_",
  "u_drops._203_", "u_drops._204_", "u_drops._208_", "u_drops._209_", "u_drops._211_", "u_drops._212_",
  "u_drops._214_", "u_drops._217_", "u_drops._218_", "u_drops._219_", "u_drops._222_", "u_drops._223_",
  "u_drops._224_", "u_drops._225_", "u_drops._226_", "u_drops._227_", "u_drops._228_", "u_drops._229_",
  "u_drops._230_", "u_drops._231_", "u_drops._232_", "u_drops._233_", "u_drops._234_", "u_drops._235_",
  "u_drops._236_", "u_drops._237_", "u_drops._238_", "u_drops._239_", "u_drops._240_", "u_drops._241_",
  "u_drops._244_", "u_drops._245_", "u_drops._246_", "u_drops._248_", "u_drops._249_", "u_drops._250_",
  "u_drops._251_", "u_drops._252_", "u_drops._253_", "u_drops._254_", "u_drops._255_", "u_drops._256_",
  "u_drops._257_", "u_drops._259_", "u_drops._261_", "u_drops._262_", "u_drops._263_", "u_drops._264_",
  "u_drops._265_", "u_drops._266_", "u_drops._267_", "u_drops._268_", "u_drops._269_", "u_drops._270_",
  "u_drops._271_", "u_drops.remap2856", "u_drops.remap2857", "u_drops.remap2868"
]
reason = "functional ECO 1 on the routed bank of release 1.0: 94 cells of the DROPS counter's old logic are removed, and no cell moves"
