# Lane partition sign-off configuration
include = "signoff/isc_lane.limits.toml"
design = "designs/isc_lane.json"
patience = 4

[vars]
out = "build/isc_lane/results/asap7/isc_lane/base"

[files]
synth = "$out/1_2_yosys.v"
odb = "$out/6_final.odb"
gds = "$out/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/isc_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isc_lane/shift.sdc"]

# Port budgets
# Both sides of every lane port are registers, so each side had 55% of the period at first. The
# budgets were then set once from flat timing of lane run 21 and top run 21 (scripts/rebudget.tcl,
# constraints/isc_lane/budgets.tcl; doc/budget_table.rst lists each one with the path that set it).
# The "*" entries hold the loosest of them, and one entry by interface holds each at its own.
# In func the test ports keep the first budget, 55%.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# In shift the loosest are the reset branch's input (585 ps, 11.7%) and scan_out (314 ps, 6.3%)
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 11.0]
output_pct = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# crop bus, func
[[timing.port]]
name = "crop_*"
modes = ["func"]
input_ns = [0.0, 0.554]

# result bus, func
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.528]
output_ns = [-0.058, 0.621]

# configuration bus, func
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.574]

# status, func
[[timing.port]]
name = "lane_idle"
modes = ["func"]
output_ns = [-0.037, 0.52]

# reset branch, func
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.51]

# crop bus, shift
[[timing.port]]
name = "crop_*"
modes = ["shift"]
input_ns = [0.0, 0.629]

# result bus, shift
[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.603]
output_ns = [-0.058, 0.696]

# configuration bus, shift
[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.649]

# status, shift
[[timing.port]]
name = "lane_idle"
modes = ["shift"]
output_ns = [-0.037, 0.595]

# reset branch, shift
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.585]

# scan inputs, shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.017, 3.639]

# scan outputs, shift
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.087, 0.314]

# scan enable, shift
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.667]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"
