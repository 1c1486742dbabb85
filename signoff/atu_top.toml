include = "signoff/atu_top.limits.toml"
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

# the hardened partition, from its own run
[[macro]]
name = "atu_part"
lef = "build/atu_part/final/atu_part.lef"
gds = "build/atu_part/final/atu_part.gds"
lib = { slow = "build/atu_part/final/atu_part_SS.lib", typical = "build/atu_part/final/atu_part_TT.lib", fast = "build/atu_part/final/atu_part_FF.lib" }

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

# scan ports against their group clock (interface: Scan)
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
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

# the group clocks also time the partitions' chain pins in func
[[timing.clock]]
name = "scan_clk_g*"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]
