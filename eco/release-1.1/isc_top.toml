# Top sign-off configuration
include = "signoff/isc_top.limits.toml"
design = "eco/release-1.1/isc_top.json"
patience = 6
related_clocks = [["clk", "aclk"]]

[vars]
out = "build/isc_top/results/asap7/isc_top/base"
start = "build/release-1.0/build/isc_top/results/asap7/isc_top/base"
lane = "build/isc_lane/abstract"

# synth is the 1.1 RTL synthesized alone, against which equiv proves the ECO's netlist
[files]
synth = "$out/1_2_yosys.v"
odb = "$out/6_final.odb"
gds = "$out/6_final.gds"

[frozen]
start = "$start/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "release 1.1 is an ECO on release 1.0's final top, rebuilt from commit cbcbbf2: new cells go in free sites and no start cell moves"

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
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database, between each lane's scan_out and the top's scan_out port"

# every port is driven by a BUFx4 and loads 4 fF at the chip level
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch on clk between a chain's clk flops and its s_axi_aclk flops, added by the stitch"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"]
reason = "AXI4-Lite port: the registers are 32-bit words, so the two byte-address bits select nothing, and awprot and arprot are ignored (interface, AXI port)"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# reset and scan ports in func: half a core period each way
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.417]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

# shift mode keeps the functional budgets of the streams and half the shift period elsewhere
[[timing.port]]
name = "row_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "gate_*"
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
