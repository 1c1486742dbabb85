include = ["signoff/atu_top.limits.toml", "signoff/atu_top.bumps.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/atu_top/synth/atu_top.v"
odb = "build/atu_top/final/atu_top.odb"
gds = "build/atu_top/final/atu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/atu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after synthesis"

# drivers and loads at every port: the load-store pipe and the ring master
# drive through a x4 buffer, and each output sees about 4 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan ports against their group clock in shift (interface: Scan); in func
# the chain ports carry no functional path
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# functional ports in shift are timed against the shift clocks
[[timing.port]]
name = "lsu_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# crossings between clk and ring_clk, all in the top's ring node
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

# asynchronous resets at the top's ports
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_meta_q"]
reason = "core reset port into the two-flop atu_reset_sync of clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.sync_meta_q"]
reason = "ring reset port into the two-flop atu_reset_sync of ring_clk"

# scan chain ends, which carry data only in shift
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["gen_part[*].u_part.scan_in"]
reason = "chain inputs wired straight to the partitions' chains; a partition's flip-flops load them only with scan_en high, and the shift constraints time them against each group's clock"

[[crossing]]
scheme = "other"
from = ["stage_data"]
to = ["scan_out"]
reason = "last register of the top's ring-clock chain to its scan_out port; the chain is stitched by clock arrival and placement, so which ring stage register ends it can change from run to run (stage_data[9] in T8, stage_data[2] in T12); the port carries data only with scan_en high, and the functional constraints take scan_out out of timing"
