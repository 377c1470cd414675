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

# port budgets: both sides of every lane port are registers, so each side gets 55% of the period at first
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# scan shift keeps the same shares of its own period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"
