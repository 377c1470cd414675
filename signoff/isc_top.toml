# Top sign-off configuration
include = "signoff/isc_top.limits.toml"
design = "designs/isc_top.json"
patience = 6
related_clocks = [["clk", "aclk"]]

[vars]
out = "build/isc_top/results/asap7/isc_top/base"
lane = "build/isc_lane/abstract"

[files]
synth = "$out/1_2_yosys.v"
odb = "$out/6_final.odb"
gds = "$out/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "isc_lane"
lef = "$lane/isc_lane.lef"
gds = "$lane/isc_lane.gds"
lib = { slow = "$lane/isc_lane_slow.lib", typical = "$lane/isc_lane_typical.lib", fast = "$lane/isc_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/isc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isc_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"
