# Arrowtown-ATU top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic, twice the estimate of 20,000 cells
cells = 40000

# share of the 3% static drop at 1.25x load (2.4% at the load) left to the top
[limits]
ir_drop_pct = 1.6

# top signals route to M7; M8 and M9 carry power from the bumps
[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# scan shift, 200 MHz, four groups staggered by 1.25 ns
[[timing.clock]]
name = "scan_clk_g*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# lane requests and the accept report: the load-store pipe is adjacent
[[timing.port]]
name = "lsu_req_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "lsu_acc_*"
modes = ["func"]
output_ns = [0.0, 0.45]

# responses: register-file writeback is across the cluster
[[timing.port]]
name = "lsu_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.55]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# peak throughput: eight lane ops a cycle, from the sustained workload run
[[goal]]
figure = "bench_lane_ops_per_cycle"
min = 8.0

# an uncontended op returns within 10 cycles, over every run that reports it
[[goal]]
figure = "bench_max_latency_cycles"
max = 10
