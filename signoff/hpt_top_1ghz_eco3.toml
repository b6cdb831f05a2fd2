# Top-level sign-off configuration of release 1.4.1, 1 GHz grade
include = "signoff/hpt_top_1ghz.limits.toml"
design = "designs/hpt_top_1ghz_eco3.json"
related_clocks = [["clk_core", "clk_axil"]]

# The sources and bench are those of release 1.3 with the patches of eco/eco3
[files]
synth = "build/hpt_top_1ghz_eco3/1_synth.v"
def = "build/hpt_top_1ghz_eco3/6_final.def"
gds = "build/hpt_top_1ghz_eco3/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpt_top_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpt_top.shift.sdc"]

[[macro]]
name = "hpt_bank"
lef = "build/hpt_bank_1ghz/abstract/hpt_bank.lef"
gds = "build/hpt_bank_1ghz/6_final.gds"
lib = { slow = "build/hpt_bank_1ghz/abstract/hpt_bank_SS.lib", typical = "build/hpt_bank_1ghz/abstract/hpt_bank_TT.lib", fast = "build/hpt_bank_1ghz/abstract/hpt_bank_FF.lib" }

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

[[allow]]
what = "unread_input"
names = ["acc0_addr[0]", "acc0_addr[1]", "acc0_addr[2]", "acc0_addr[3]", "acc0_addr[4]", "acc0_addr[5]",
         "acc0_addr[6]", "acc0_addr[7]", "acc0_addr[8]", "acc0_addr[9]", "acc0_addr[10]", "acc0_addr[11]",
         "acc1_addr[0]", "acc1_addr[1]", "acc1_addr[2]", "acc1_addr[3]", "acc1_addr[4]", "acc1_addr[5]",
         "acc1_addr[6]", "acc1_addr[7]", "acc1_addr[8]", "acc1_addr[9]", "acc1_addr[10]", "acc1_addr[11]"]
reason = "the tracker works on 4 KB pages, addr[39:12], so the offset inside the page is never read (interface, Access streams)"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "register addresses are word addresses, and address bits 1 and 0 are ignored (interface, Top-level ports)"

[[allow]]
what = "unread_input"
names = ["axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]",
         "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]",
         "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "the widest writable register, THRESHOLD, holds bits 16 to 0, so write data bits 31 to 17 are never stored (interface, Registers)"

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
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Setup margin of the grade: a later metal-only change on RVT spare cells
# must still fit on the paths that the grade closes
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# The layout is new, at the grade's period, on release 1.2's floorplan with
# its spare cells and blocked pin strips, and keeps the interface of release
# 1.4 that integration holds
[frozen]
start = "build/hpt_top_1ghz/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.4.1 lays the grade's top out again from release 1.2's floorplan, with release 1.4's pins, pin order and outline"

# Feed points of the parent grid: every M9 strap at 40 um steps along it,
# centred on the strip (on the VDD straps at x = 25 + 40k um and the VSS
# straps at x = 15 + 40k um)
[power]
sources.VDD = [
  ["M9", 25.00, 25.88], ["M9", 25.00, 65.88], ["M9", 25.00, 105.88], ["M9", 65.00, 25.88], ["M9", 65.00, 65.88], ["M9", 65.00, 105.88],
  ["M9", 105.00, 25.88], ["M9", 105.00, 65.88], ["M9", 105.00, 105.88], ["M9", 145.00, 25.88], ["M9", 145.00, 65.88], ["M9", 145.00, 105.88],
  ["M9", 185.00, 25.88], ["M9", 185.00, 65.88], ["M9", 185.00, 105.88], ["M9", 225.00, 25.88], ["M9", 225.00, 65.88], ["M9", 225.00, 105.88],
  ["M9", 265.00, 25.88], ["M9", 265.00, 65.88], ["M9", 265.00, 105.88], ["M9", 305.00, 25.88], ["M9", 305.00, 65.88], ["M9", 305.00, 105.88],
  ["M9", 345.00, 25.88], ["M9", 345.00, 65.88], ["M9", 345.00, 105.88], ["M9", 385.00, 25.88], ["M9", 385.00, 65.88], ["M9", 385.00, 105.88],
  ["M9", 425.00, 25.88], ["M9", 425.00, 65.88], ["M9", 425.00, 105.88], ["M9", 465.00, 25.88], ["M9", 465.00, 65.88], ["M9", 465.00, 105.88],
  ["M9", 505.00, 25.88], ["M9", 505.00, 65.88], ["M9", 505.00, 105.88], ["M9", 545.00, 25.88], ["M9", 545.00, 65.88], ["M9", 545.00, 105.88],
  ["M9", 585.00, 25.88], ["M9", 585.00, 65.88], ["M9", 585.00, 105.88], ["M9", 625.00, 25.88], ["M9", 625.00, 65.88], ["M9", 625.00, 105.88],
  ["M9", 665.00, 25.88], ["M9", 665.00, 65.88], ["M9", 665.00, 105.88], ["M9", 705.00, 25.88], ["M9", 705.00, 65.88], ["M9", 705.00, 105.88],
  ["M9", 745.00, 25.88], ["M9", 745.00, 65.88], ["M9", 745.00, 105.88], ["M9", 785.00, 25.88], ["M9", 785.00, 65.88], ["M9", 785.00, 105.88]
]
sources.VSS = [
  ["M9", 15.00, 25.88], ["M9", 15.00, 65.88], ["M9", 15.00, 105.88], ["M9", 55.00, 25.88], ["M9", 55.00, 65.88], ["M9", 55.00, 105.88],
  ["M9", 95.00, 25.88], ["M9", 95.00, 65.88], ["M9", 95.00, 105.88], ["M9", 135.00, 25.88], ["M9", 135.00, 65.88], ["M9", 135.00, 105.88],
  ["M9", 175.00, 25.88], ["M9", 175.00, 65.88], ["M9", 175.00, 105.88], ["M9", 215.00, 25.88], ["M9", 215.00, 65.88], ["M9", 215.00, 105.88],
  ["M9", 255.00, 25.88], ["M9", 255.00, 65.88], ["M9", 255.00, 105.88], ["M9", 295.00, 25.88], ["M9", 295.00, 65.88], ["M9", 295.00, 105.88],
  ["M9", 335.00, 25.88], ["M9", 335.00, 65.88], ["M9", 335.00, 105.88], ["M9", 375.00, 25.88], ["M9", 375.00, 65.88], ["M9", 375.00, 105.88],
  ["M9", 415.00, 25.88], ["M9", 415.00, 65.88], ["M9", 415.00, 105.88], ["M9", 455.00, 25.88], ["M9", 455.00, 65.88], ["M9", 455.00, 105.88],
  ["M9", 495.00, 25.88], ["M9", 495.00, 65.88], ["M9", 495.00, 105.88], ["M9", 535.00, 25.88], ["M9", 535.00, 65.88], ["M9", 535.00, 105.88],
  ["M9", 575.00, 25.88], ["M9", 575.00, 65.88], ["M9", 575.00, 105.88], ["M9", 615.00, 25.88], ["M9", 615.00, 65.88], ["M9", 615.00, 105.88],
  ["M9", 655.00, 25.88], ["M9", 655.00, 65.88], ["M9", 655.00, 105.88], ["M9", 695.00, 25.88], ["M9", 695.00, 65.88], ["M9", 695.00, 105.88],
  ["M9", 735.00, 25.88], ["M9", 735.00, 65.88], ["M9", 735.00, 105.88], ["M9", 775.00, 25.88], ["M9", 775.00, 65.88], ["M9", 775.00, 105.88]
]
