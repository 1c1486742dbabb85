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
