# Withernsea-ISC lane partition: the specification's limits

kind = "block"
kit = "asap7"

# planned 27,000 cells; ceiling at twice that, since synthesis settings alone move the count by half
cells = 54000

[limits]
# 3% per rail in total, shared as 0.5% inside the lane and 2.5% for the top's grid
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 1.2 GHz (480 times the 2.5 MHz line rate)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833334
uncertainty_ns = [0.008, 0.025]

# scan shift, 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# frozen outline: 231.66 x 94.23 um, sized for 54% utilization of cells, taps and SRAMs over the core
[[goal]]
figure = "die_area_um2"
max = 21830
