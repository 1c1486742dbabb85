# Arrowtown-ATU partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size, twice the estimate of 21,000 cells
cells = 42000

# share of the 3% static drop at 1.25x load (2.4% at the load) left to the partition
[limits]
ir_drop_pct = 0.8

# partitions route to M6; M7 and above belong to the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.033]

# register ring, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# scan shift, 200 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# outline, fixed at RTL freeze: 53% utilization at aspect 1.4:1
# (107.73 x 76.95 um, 281 rows), within about one row either way
[[goal]]
figure = "die_area_um2"
min = 8200
max = 8380

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.38
max = 1.42
