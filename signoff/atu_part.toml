include = "signoff/atu_part.limits.toml"
design = "designs/atu_part.json"
patience = 4

[files]
synth = "build/atu_part/synth/atu_part.v"
odb = "build/atu_part/final/atu_part.odb"
gds = "build/atu_part/final/atu_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/atu_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_part.shift.sdc"]

# the kit ships no usable model of the register file
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after synthesis"

# Port budgets, derived from the top floorplan (doc/plan.rst, Partition
# budgets): the request and response ports meet top-side registers just
# across the spine edge, so each side gets 30% of the period.
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.02, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "part_id*"
modes = ["func"]
input_ns = [0.02, 3.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# crossings between clk and ring_clk, all in the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.mode_req_q", "u_ring_node.mode_ack_q", "u_ring_node.snap_req_q", "u_ring_node.snap_ack_q"]
reason = "toggle request and acknowledge of the mode copy and the counter snapshot, each into a two-flop atu_sync"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.core_rst_q", "u_ring_node.ring_rst_q"]
reason = "each side's synchronous reset, registered and passed to the other side through a two-flop atu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snap_hold_q"]
to = ["u_ring_node.shadow_q"]
reason = "counter snapshot held from the request toggle until the acknowledge; the ring side loads it after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.mode_xfer_q"]
to = ["mode"]
reason = "mode bits held from the request toggle until the acknowledge; the core side loads them after the synchronized request"
