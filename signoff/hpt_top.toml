# Top-level sign-off configuration
include = "signoff/hpt_top.limits.toml"
design = "designs/hpt_top.json"
related_clocks = [["clk_core", "clk_axil"]]

[files]
synth = "build/hpt_top/1_synth.v"
def = "build/hpt_top/6_final.def"
gds = "build/hpt_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpt_top.shift.sdc"]

[[macro]]
name = "hpt_bank"
lef = "build/hpt_bank/abstract/hpt_bank.lef"
gds = "build/hpt_bank/6_final.gds"
lib = { slow = "build/hpt_bank/abstract/hpt_bank_SS.lib", typical = "build/hpt_bank/abstract/hpt_bank_TT.lib", fast = "build/hpt_bank/abstract/hpt_bank_FF.lib" }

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

# Budgets of the ports that the specification's limits leave to the plan
[[timing.port]]
name = "rst_core_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "rst_axil_n"
modes = ["func", "shift"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = "evt_lookup*"
modes = ["func", "shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "acc*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "hot_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
