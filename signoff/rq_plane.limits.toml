# Regent-RQ plane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline fixed at RTL freeze: 54% utilization of the frozen netlist's cells and
# macros (2,782.9 + 749.1 um2) gives a core of 80.87 um and a die of 83.16 um
# square on the row grid, 6,915.6 um2
[[goal]]
figure = "die_area_um2"
min = 6900
max = 6930
