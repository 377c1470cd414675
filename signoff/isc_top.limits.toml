# Withernsea-ISC top: the specification's limits

kind = "block"
kit = "asap7"

# planned 15,000 cells of the top's own logic; ceiling at twice that
cells = 30000

[limits]
# the top's share of the 3% per rail; the lane keeps 0.5%
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.2 GHz from the PLL
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833334
uncertainty_ns = [0.008, 0.025]

# AXI4-Lite clock, the PLL's 2:1 output, synchronous to the core clock
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.666668
uncertainty_ns = [0.008, 0.025]

# scan shift, 200 MHz on both clock pins
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# row stream from the detector front end, on the far side of the die
[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# decision to the adjacent pulse-gate driver
[[timing.port]]
name = "gate_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# AXI4-Lite control port, on the 2:1 clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

# from the last row of a cell accepted at the row port to its decision at the gate port:
# 32,000 cycles to the scores plus 6 to the decision output
[[goal]]
figure = "bench_latency_cycles"
max = 32006

# sustained cycles per accepted cell; eight lanes each busy for 32 lines (15,360 cycles)
# plus at most 32,000 cycles of compute give (15,360 + 32,000) / 8
[[goal]]
figure = "bench_interval_cycles"
max = 5920

# frozen outline: 1133.514 x 235.17 um, from the lane outline, the 12 um channels, the control column and the spine
[[goal]]
figure = "die_area_um2"
max = 266569
